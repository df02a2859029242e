# MANGABA-RSE repair-simulation engine

The repair-simulation engine of a wafer-test fail processor, implemented in ASAP7 at 1.0 GHz. Fail
records of one die at a time stream in from the south, a capture partition stores the die in one of
two SRAM sets and broadcasts it eight records a cycle to four remap-lane partitions, each lane scores
three candidate repairs per bank, and the top picks the cheapest candidate that leaves no residual
fail and reports it north. The design is one top (`rse_top`), one capture partition (`rse_capture`,
16 SRAMs) and four instances of one remap-lane partition (`rse_lane`, 4 SRAMs each), with MBIST on
all 32 macros and scan.

![Routed remap-lane partition](runs/pictures/rse_lane_final.png)

![Routed capture partition](runs/pictures/rse_capture_final.png)

![Routed top, top-21](runs/pictures/rse_top_21_final.png)

**Status: every level gives SIGNOFF PASS (lane l5, capture c7, top top-21). Not yet done: the top built again from a clean checkout; flat timing across the levels, which misses hold at FF; the lane's utilization, 0.1 point over its band.** The lane gives SIGNOFF PASS in its l5 run (setup +23.1 ps, hold
+5.9 ps, IR drop 0.77%, no DRC marker, LVS clean). The capture gives SIGNOFF PASS in its c7 run
(setup +114.1 ps, hold +5.9 ps, port skew 0.0436 ns, worst slew 317.7 ps, IR drop 0.91%, no DRC
marker, LVS clean), after a second ECO round of threshold-voltage swaps. Both partitions were built
again from a clean checkout and gave the same databases byte for byte (`runs/ninth_pass.rst`).
The top, on the l5 and c7 views, gives SIGNOFF PASS in its top-21 run, built by `make` (`build/signoff/rse_top_21`, `runs/eleventh_pass.rst`): setup +6.8 ps, hold +0.13 ps at FF, +5.6 ps at TT and +11.5 ps at SS in every mode, port skew 0.042 ns at SS, clock slew 59.6 ps at TT, slew 308.3 ps, no router marker, DRC and LVS clean, IR drop 1.47%. Its swap round slows the buffer before a partition's clock pin where that partition launches hold misses, and a last hold round puts a buffer before each endpoint still within 0.5 ps of its hold limit. Two things stay open. Flat timing across the levels misses hold at FF by up to 12.0 ps on paths from the capture's outputs, where the top's sign-off, through the partitions' timing views, reads about 12 ps more slack (the eleventh pass record traces part of that to the view's clock pin capacitance). And the top has not been built to its end from a clean checkout: its tree stage is not repeatable from one run to the next (`optimize_mirroring`, the tenth pass record), so top-21 stands on top-14's routed database. The records of the earlier top runs are in `runs/`
(`runs/runs.rst` lists every run). `signoff/pending` lists every open item with its figure.

**RTL freeze** is declared at commit 747ebec. After it an RTL change needs a reason from a report,
a review or a failing test, written in its commit and in `runs/`.

## Targets and measured results

Figures are from the run named in the last column (records in `runs/`). The SRAM timing views are
the kit's typical-only estimates, so every SRAM timing figure is an estimate.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup and hold in every mode, slow and fast corners, extracted | >= 0 | lane: setup +23.1 ps, hold +5.9 ps; capture: setup +114.1 ps, hold +5.9 ps (all modes); top-21: setup +6.8 ps, hold +0.13 ps (FF), +5.6 ps (TT), +11.5 ps (SS) in every mode; earlier: top-20 -3.9 ps at FF (36 endpoints from the capture's outputs), top-14 -4.1 ps (149) | sign-off runs l5, c7, top-21, top-20, top-14 | met |
| Sustained throughput | <= 320 cycles per die | 281 cycles per die average, worst gap 318 | bench `+test=workload` | met |
| MBIST march, all 32 macros | < 6,000 cycles | 2,626 cycles | bench `+test=mbist` | met |
| SRAM path margin (requirement 8) | 25 ps beyond uncertainty | 130.5 ps flat (capture), lane 191.8 ps | `scripts/flat_timing.py` on the l5, c7 and top-12 sign-off runs | met |
| Cells as placed (before the clock tree) | about 120,000 | lane 18,119 (x4), capture 23,685, top 20,604: 116,765 in all; final: lane 22,753, capture 30,526, top 39,485 | full-4, top-5 (as placed); l5, c7, top-12 (final) | met as placed |
| Utilization | 52% capture, 54% lane | lane 57.1% final; capture 55.0% final | l5, c7 | capture met; lane over by 0.1 point beyond the 3-point band |
| Strip aspect ratio | 5:1 | 707.3 x 143.6 um (4.92:1); lane 98.7 x 120.2 um, capture 241.5 x 120.2 um | full pass | met |
| Scan chains | <= 48, each < 700 flops | 48: top 11 of 564 to 565 (top-11; 560 on top-7), capture 8 x 636 and 1 x 637, lane 7 x 487 (486 to 487 in the shift run); the shift simulation passed through all 48 chains of the full-4 and top-7 final netlists, through the 7 and 9 chains of the l5 and c5 netlists and all 48 of top-11 (sixth pass), through the chains of c7 and all 48 of top-12 (seventh pass), all 48 of top-14 (ninth pass), top-20 (tenth pass) and top-21 (eleventh pass) | chain check, `scripts/scan_shift.py` | met |
| SLVT share | <= 35% of cells | lane 10.3%, capture 6.4%, top 3.1% final | `scripts/check_targets.py` on l5, c7, top-21 | met |
| Well taps in every row | a tap at least every 49.9 um (the floorplan's pitch) | lane, capture, top-21: 49.8 um at most (top-12: 24 rows under the capture's keep-out, up to 299.3 um) | `scripts/check_targets.py` on l5, c7, top-21, top-12 | met |
| Static IR drop | 1% per partition, 2% top | lane 0.77% (VSS) at a result SRAM; capture 0.91%; top 1.47% (VSS) | sign-off runs l5, c7, top-21 | met |
| DRC, LVS | no class beyond a stock block's | lane, capture (l5, c7), top-21: no marker beyond a stock block's, no router marker, LVS clean (top-14 and top-19: one router marker each at the edge of `u_lane1`) | sign-off runs l5, c7, top-21 | met |
| Flat timing across both levels | >= 0 in every mode | top-21, with the port budgets counted from the top-level registers as at the top's sign-off: 5 of 8 sessions pass (setup passes in every mode); hold -12.0 ps at FF in func, mbist and shift (TNS -1,245 ps), the worst on paths from the capture's outputs into `lane_bc_word` registers, which sign-off reads at +1.0 ps through the views; the partitions alone pass; SRAM margin 130.5 ps | `scripts/flat_timing.py` on the l5, c7 and top-21 sign-off runs | missed (hold at FF across the capture's edge) |
| Testbench on RTL | 12 runs pass, coverage 90% | 12 of 12; lines 99.4%, branches 99.4%; mutants 100% of 30, 85% of 20 in control logic | sign-off `--only lock,design,bench,coverage,mutants` | met |
| Testbench on netlists | every run from three random starts and ones | the lane's, capture's and top's synthesized and final netlists pass (gatesim) | sign-off runs l5, c7, top-12 | met |

## Test command

    make ci

`.ci/run` calls it. It runs, in order:

- `signoff run signoff/rse_top.toml --only lock,design,bench,coverage,mutants` (the testbench on the
  RTL, about 5 minutes with the mutants);
- the lane through synthesis, floorplan, power grid and placement, which stops on an unconstrained
  endpoint, an illegal macro or an unconnected supply, and `scripts/check_logs.py`, which fails on an
  unmatched constraint or any tool error in the logs;
- `signoff run --early` on every level (the placed lane, the synthesized capture and top);
- `scripts/check_floorplan.py`, which holds the placed lane and the flow's settings to the floorplan
  and scan targets.

`scripts/run_bench.sh` builds and runs the bench with Verilator alone, for quick work.

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with `read_slang`, OpenROAD,
Verilator 5, Icarus Verilog, KLayout and Python 3 with its standard library, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME` (`/opt/orfs/flow`). Nothing is downloaded.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` (package, SRAM wrappers with MBIST collars, March C- controller, synchronizer), `capture/`, `lane/`, `top/` |
| `tb/` | Top-level testbench, SRAM simulation models with fault injection, MBIST unit bench |
| `model/` | Python reference model and the vector generator |
| `tests/cases/` | Vectors written by `model/gen_cases.py` |
| `constraints/` | SDC per level, with the modes func, mbist, shift and the flow's own |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | Sign-off configurations, the locked limits, `pending` |
| `designs/` | Design descriptions for sign-off |
| `doc/` | Specification, interface, partition interfaces, design review, integration notes |
| `runs/` | Table of runs and a record of each run that decided something |

`make place` builds every level through placement (`build/LEVEL/4_place.odb`); `make synth`,
`floorplan`, `pdn` and `views` stop earlier. A stage reruns when the content of its inputs changes.
`build/` may be a link to a cache folder.

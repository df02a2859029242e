# MANGABA-RSE repair-simulation engine

The repair-simulation engine of a wafer-test fail processor, implemented in ASAP7 at 1.0 GHz. Fail
records of one die at a time stream in from the south, a capture partition stores the die in one of
two SRAM sets and broadcasts it eight records a cycle to four remap-lane partitions, each lane scores
three candidate repairs per bank, and the top picks the cheapest candidate that leaves no residual
fail and reports it north. The design is one top (`rse_top`), one capture partition (`rse_capture`,
16 SRAMs) and four instances of one remap-lane partition (`rse_lane`, 4 SRAMs each), with MBIST on
all 32 macros and scan.

<img src="runs/pictures/rse_top_29_final.png" alt="Final top, top-29" width="720">

**Status: every level passes sign-off, and flat timing across the levels passes; two of the project's own items stay open (below).**

- The lane and the capture pass sign-off (r13).
- The top at the current RTL, top-28, passes sign-off: SIGNOFF PASS with 29 checks passed, setup
  +4.2 ps and hold +2.9 ps. The current RTL carries the candidate loader's fix for short sets of
  odd length.
- Top-28 was routed and taken through its ECO rounds in the fourteenth pass
  (`runs/fourteenth_pass.rst`):
  - the last ECO;
  - the swap round;
  - a clock round that mends clock-pin slew at the typical corner;
  - the last hold round, which repairs against the views and against flat timing.
- Flat timing across the levels passes on top-28's sign-off run with l5 and c7: 8 of 8 sessions,
  setup +4.2 ps at SS and hold +1.5 ps at FF in every mode.

Still open:

- The top does not meet the partitions' port budgets: 75 misses on top-28. The worst are the lanes'
  station inputs, late by up to 146.1 ps at SS, and the capture's broadcast outputs, early by up to
  139.9 ps. Flat timing, which times those paths whole, passes.
- `signoff/pending` lists each open item with its figure.

One `make signoff` from an empty build folder (fifteenth pass, `runs/fifteenth_pass.rst`) built every
level and signed it off: r15 (lane and capture) and top-29 pass with exactly the figures of r13 and
top-28, flat timing passes 8 of 8 sessions, and `check-targets`, the scan shift, four-state and
latency simulations and `check_floorplan.py` pass on every final database. It fails only on the
port budgets.

Figures below name their runs:

- r13 (lane and capture) was made from f6a4bae.
- top-28 was made by `make` from 11b3739, on top-23's tree and route. Those two stages were made from
  f87870f; the tree stage was rebuilt at 5fe3df5 and came out byte for byte the same. Its last ECO and
  swap round are top-26's, made from 7a9671f. The stage scripts that they read are unchanged since.
  make was stopped by mistake in its clock round. The round's routing session ran on alone, and its
  recipe's last two steps, which only rename the parasitics and reports, were run by hand.
- top-25 was made from d477a44.
- top-21 and the twelfth pass's runs were made from the commits that the twelfth pass record names.

**RTL freeze** is declared at commit 747ebec. After it an RTL change needs a reason from a report,
a review or a failing test, written in its commit and in `runs/`.

## Targets and measured results

The SRAM timing views are the kit's typical-only estimates, so every SRAM timing figure is an
estimate. r13 is the thirteenth pass's sign-off of the lane and the capture.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup and hold, every mode, slow and fast corners, extracted | >= 0 | lane: setup +23.1 ps, hold +5.9 ps; capture: setup +114.1 ps, hold +5.9 ps; top: setup +4.2 ps, hold +2.9 ps (FF), SIGNOFF PASS | r13 (lane, capture), top-28 | met |
| Flat timing across both levels | >= 0 in every mode | 8 of 8 sessions pass: setup +4.2 ps at SS, hold +1.5 ps at FF in func, mbist and shift | top-28 with l5 and c7 (`scripts/flat_timing.py`) | met |
| Partition port budgets | each partition's constraints | 75 misses over the engine's sessions: the lanes' station inputs late by up to 146.1 ps, far inputs and far outputs; the capture's broadcast outputs early by up to 139.9 ps, fail inputs late by 70.4 ps, far outputs early by 48.8 ps (Partition interfaces, port budgets) | top-28 with l5 and c7 | missed |
| Sustained throughput | <= 320 cycles per die | 281 cycles per die average, worst gap 318, over the workload's own dies (for full dies the gap can reach 329, Engine specification, Throughput) | bench `+test=workload` (r13) | met |
| MBIST march, all 32 macros | < 6,000 cycles | 2,626 cycles; on the final netlists with one fault per SRAM kind, each reported at its macro and first failing address | bench `+test=mbist` (r13), `scripts/mbist_gates.py` on top-21 | met |
| SRAM path margin (requirement 8) | 25 ps beyond uncertainty | 130.5 ps flat (capture), lane 191.8 ps | top-28 with l5 and c7 | met |
| Cells as placed (placement stage) | about 120,000 | lane 18,119 (x4), capture 23,919, top 20,565: 116,960 in all; final: lane 22,753, capture 30,526, top 39,982 | `scripts/check_targets.py` on l5, c7, top-21 | met as placed |
| Utilization, as placed | 54% lane, 52% capture, within one point | lane 53.56%, capture 52.84% (final, not held: 57.15% and 54.96%) | `scripts/check_targets.py` on l5, c7 | met |
| Die area (locked goals) | lane 12,100, capture 30,000, top 104,400 um2 | lane 11,860, capture 29,041, top 101,657 um2 | r13, top-28 | met |
| Strip aspect ratio | 5:1 | 707.7 x 143.6 um (4.93:1); lane 98.7 x 120.2 um, capture 241.7 x 120.2 um | r13, top-21 | met |
| Scan chains | <= 48, each < 700 flops | 48: top 2 x 564 and 9 x 565, capture 8 x 636 and 1 x 637, lane 5 x 486 and 2 x 487 (chain map); the shift simulation passed through all 48 | `scripts/chain_map.py`, `scripts/scan_shift.py` on top-21, l5, c7 | met |
| SLVT share | <= 35% of cells | lane 10.3%, capture 6.4%, top 3.1% final | `scripts/check_targets.py` on l5, c7, top-21 | met |
| Well taps in every row | a tap at least every 49.9 um (the floorplan's pitch) | 49.8 um at most on every level | `scripts/check_targets.py` on l5, c7, top-21 | met |
| Static IR drop | 1% per partition, 2% top | lane 0.77%, capture 0.91%; top within its 2% at sign-off (top-28; top-21 read 1.47%) | r13, top-28 | met |
| DRC, LVS | no class beyond a stock block's | no marker beyond a stock block's, no router marker, LVS clean | r13, top-28 | met |
| Testbench on RTL | 12 runs pass, coverage 90% | 12 of 12, the new short-set case in `overflow` among them; lines and branches at least 99.4% at every level (top 99.84% and 99.57%); control mutants 90% (lane), 95% (capture), 85% at the top (98, 107 and 108 survive, argued equivalent in `tb/README.rst`) | r13, CI at b1d5fdb (top) | met |
| Testbench on netlists | every run from three random starts and ones | the synthesized and final netlists of every level pass (gatesim) | r13, top-28 | met |

## Test command

    make ci

`.ci/run` calls it, after installing Debian's `make`, `iverilog`, `verilator` or `time` where the
machine lacks them (the layout tools and `signoff` come with the machine, and a missing one stops
it). It runs, in order:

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
`floorplan`, `pdn` and `views` stop earlier. `make handoff` builds every level to its hand-off files
(listed in the Integration notes), and `make signoff` then signs off every level and runs the own
checks: flat timing, `check-targets`, the scan shift, four-state and latency simulations, and
`check_floorplan.py` on every final database. A stage reruns when the content of its inputs changes.
Each layout session writes its wall time and peak memory beside its log. `build/` may be a link to a
cache folder.

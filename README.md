# MANGABA-RSE repair-simulation engine

The repair-simulation engine of a wafer-test fail processor, implemented in ASAP7 at 1.0 GHz. Fail
records of one die at a time stream in from the south, a capture partition stores the die in one of
two SRAM sets and broadcasts it eight records a cycle to four remap-lane partitions, each lane scores
three candidate repairs per bank, and the top picks the cheapest candidate that leaves no residual
fail and reports it north. The design is one top (`rse_top`), one capture partition (`rse_capture`,
16 SRAMs) and four instances of one remap-lane partition (`rse_lane`, 4 SRAMs each), with MBIST on
all 32 macros and scan.

![Placed top level](runs/pictures/rse_top_place.png)

**Status: not signed off.** The design is placed at full size on its floorplan at every level; clock
trees, routing, GDS and the whole sign-off run are not done yet. `signoff/pending` lists every open item.

## Targets and measured results

Figures are from the run named in the last column (records in `runs/`). Placed timing uses estimated
parasitics and ideal clocks at the slow corner, and the SRAM timing views are the kit's typical-only
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, worst setup slack as placed | >= 0 ps (placement goal -50 ps) | +24.9 ps lane, +31.7 ps capture, +0.8 ps top (TNS 0 at every level) | trial placement, commit 406c02e |
| Sustained throughput | <= 320 cycles per die | 281 cycles per die (`FIGURE cycles_per_die`) | bench `+test=workload` |
| MBIST march, all 32 macros | < 6,000 cycles | 2,626 cycles (`MBIST_CYCLES`) | bench `+test=mbist` |
| Cells as placed (before the clock tree, no taps or fill) | about 120,000 | 116,098: 18,193 per lane (x4), 23,478 capture, 19,848 top | trial placement, commit 406c02e |
| Utilization | 52% capture, 54% lane | 53.9% lane, 52.7% capture | trial placement, commit 406c02e |
| Strip aspect ratio | 5:1 | 707.3 x 143.6 um (4.92:1); lane 98.7 x 120.2 um, capture 241.5 x 120.2 um | trial placement, commit 406c02e |
| Scan chains | <= 48 chains, each < 700 flops | planned 48; not stitched yet | open |
| SLVT share | <= 35% of cells | 15.4% lane, 20.7% capture, 5.8% top, from synthesis only | synthesis |
| SRAM path margin (requirement 8) | 25 ps beyond uncertainty | not checked yet | open |
| Static IR drop | 1% per partition, 2% top | not run yet | open |
| Setup and hold in every mode, both corners, extracted | >= 0 | not run yet | open |
| Testbench on RTL | 12 runs pass | 12 of 12 pass; coverage 99.4% lines, 99.4% branches; mutants 100% of 30, 80% of 20 in control logic | sign-off `--only lock,design,bench,coverage,mutants` |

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

Sixth pass
==========

This pass ran the top's route stage again on the new RTL with the l5 and c5
views (top-8's had stopped in its second hold repair), dropped that second
repair, built and signed off the top (top-11), tried a second ECO round on
the capture, and ran the scan shift simulation on l5 and c5. No RTL and no
flow script that a partition's stamp hashes changed. Figures
are at the slow corner for setup and the fast corner for hold unless stated.

Top-10 and top-11 (new RTL, l5 and c5 views)
--------------------------------------------

``make`` in ``build/`` ran the top again from its route stage; the stamps of
every earlier stage matched. ``flow/route_top.tcl`` now also writes the hold
paths that its full global route leaves (``route_hold_second.rpt``). This run is
top-10 (the name top9 is a study of the fifth pass).

The route stage repeated top-8's figures up to its second hold repair:
one 24.4 ps buffer at the capture's clock pin, none at the lanes, 2,585 hold
buffers in the first repair, and after the full global route setup -10.3 ps,
fast hold -49.7 ps and hold TNS -939.3 ps. The worst hold paths after that
route::

  read_data[10]_reg/SI (SDFHx1_ASAP7_75t_L)  879.48  829.76  -49.72 (VIOLATED)
  read_data[7]_reg/SI (SDFHx3_ASAP7_75t_R)  885.73  840.16  -45.58 (VIOLATED)
  u_reset.request_history[0]_reg/SI (SDFHx1_ASAP7_75t_L)  879.00  837.40  -41.60 (VIOLATED)
  read_data[31]_reg/D (SDFHx1_ASAP7_75t_L)  877.22  838.82  -38.40 (VIOLATED)
  lane_bc_word[301]_reg/D (SDFHx1_ASAP7_75t_L)  965.03  928.52  -36.50 (VIOLATED)

The worst one, ``u_regs.core_word[4]_reg`` to ``read_data[10]_reg/SI``, has
eleven hold buffers from the first repair; what moved is the capturing
clock: its leaf buffer ``clkbuf_leaf_18_clk_core_regs`` now takes 135.2 ps
behind a 66 fF repair buffer ``wire3945`` (fanout 18, 84.7 ps) on the
register tree, so the capturing flop is clocked at 893 ps against the
launching one's 669 ps. The full global route draws the clock nets again
with the rest (the router gave up the root net's non-default rule for
congestion, GRT-0273), so every full route after a repair moves clock
arrivals as well as data wires.

The second hold repair then ran (from 12:54), and the full global route
after it was maze routing when a debugger looked at 13:49
(``FastRouteCore::mazeRouteMSMD``) and still at 15:08, as top-8's
incremental one had been after 80 min. Top-10 was stopped there. The second repair and
its route were taken out of ``flow/route_top.tcl``: the route stage now ends
at the full global route after the first repair, and what that route leaves
is for an ECO on the detailed routes.

Top-11 is ``make`` again from the route stage with that script. Its figures
up to the global route equal top-8's and top-10's. Detailed routing took
17 iterations, 1 h 10 min at 8 threads, 17.4 GB at its peak, and ended at 6
markers, all in one place at (228.3 to 229.1, 49.4 to 55.9) um; top-7 ended
at 71, 56 of them M3 shorts under the M7 straps, which the one-cut stacks of
the fifth pass removed. On the route stage's extracted parasitics: setup
-50.2 ps, hold -66.2 ps at the fast corner, hold TNS -2,916 ps. The ECO
passed through (``TOP_ECO`` 0), and the final stage, GDS and hand-off
constraints followed; the sign-off ran while the constraints were written
(``build/signoff/rse_top_11``, 26 min)::

  SIGNOFF OPEN rse_top (not signed off): 23 passed; open: routing, lvs, slack, clocks, electrical, levels

==========================  =====================  =====================
Top sign-off                top-7 (old RTL)        top-11 (new RTL)
==========================  =====================  =====================
Setup (SS)                  -12.4 ps, 1 endpoint   -50.2 ps, 16 endpoints
Hold (FF, func)             -37.3 ps               -107.4 ps, 393 endpoints
Hold (SS, func)             -40.9 ps               -21.1 ps, 1 endpoint
Hold (shift)                -68.2 ps               -66.2 ps at FF, 379 endp.
Slew (SS)                   18 pins, 511 ps        14 pins, 363 ps
Port skew (SS)              0.100 ns               0.168 ns, 15 registers
Clock slew (TT)             67 pins, 92.3 ps       32 pins, 237 ps
Router markers              71                     6
LVS                         2 shorts               1 short (the marker)
IR drop (VSS)               1.47%                  1.47%
DRC deck                    pass                   pass
Cells, SLVT                 38,912, 3.2%           40,291, 2.9%
Utilization                                        81.3%
==========================  =====================  =====================

- Setup: ``u_loader.high_pending[1]_reg`` to the clock gate ``_22784_/ENA``,
  the same kind of path as top-7's (a loader register into a clock gate's
  enable).
- Hold: the worst is ``scan_lockup_4_291`` to ``axi_in_reset_reg/SI``, which
  is also the port register whose clock comes 168 ps after the mean; in
  shift the worst is the path above into ``read_data[10]_reg/SI``.
- The ``levels`` check is open because the capture's own run (c5b) is.
- ``scripts/check_targets.py`` on the final database: 40,291 cells without
  taps and fill, SLVT 2.9%, 0 misses.

So the new RTL and the one-cut stacks took the router from 71 markers to 6
and the slew from 511 to 363 ps, but without the second repair the top's
hold is further off than top-7's, and a clock-slew and a port-skew problem
have grown: both point at clock nets that the route stage's full global
route draws again after the repair, which is where the next pass starts.
The views are l5 and c5; the capture's own misses are unchanged.

Capture: second ECO round (study, not kept)
-------------------------------------------

A second ECO round was written and run in a folder of its own on c5's ECO
database, with c5's extracted parasitics (``eco.spef``). It timed the
slow corner and:

- sized up the drivers of the five slew misses: ``place6054`` from BUFx2 to
  BUFx3 (the four pins on ``net6052``, fanout 9) and ``_18684_`` from INVx2
  to INVx3 (``output7497/A``); the timer then read no miss;
- put two BUFx2 cells in front of ``u_input.head_last_reg/CLK``, whose clock
  came 44.5 ps ahead of the mean of 2,156 port registers in that session
  (51.9 ps at sign-off), which left it 17.1 ps ahead;
- legalised those four cells with the others locked (0.8 um of movement)
  and drew 677 nets again.

Detailed routing went from 3,366 violations to 395 in its second
iteration and then stopped on DRT-1231 at ``bce_word[300]_reg/D``, the pin
that also stopped c5's first ECO at a reach of 1 um. The fallback drew all
30,911 nets again from a new full global route, and that route also stood
at 395 violations from its fifth to its sixteenth iteration (192 of them
LEF58 end-of-line keep-out on M2, most between x 120 and 160 um and y 20 and
60 um, around the SRAMs' pins). Sign-off of the result (``rse_capture_c6``):

================  ==================  ==================
Sign-off          c5                  study (c6)
================  ==================  ==================
Verdict           OPEN                FAIL (pending row for clocks now unused)
Setup (SS)        +114.1 ps           +109.6 ps
Hold              +6.1 ps             +3.1 ps
Slew (SS)         5 pins, 336 ps      33 pins, 369 ps
Port skew (SS)    0.0519 ns           0.0334 ns
Routing, DRC      pass                pass
================  ==================  ==================

So the delay buffers cleared the port skew, and the sizing cleared the five
pins on the timer, but the full redraw made new slew misses on 33 pins. A
retry that redraws only the nets around the pin named by DRT-1231 was
written as well and run twice on the same input, but the error reaches the
script as its bare code, and the stage's log file held the error's line
only once the process had ended, so the script could not learn the pin and
fell back to the full redraw both times; both runs were stopped there (the
second read the log for the pin). An empty redraw of
the unchanged c5 database (no wire removed) showed 31 router violations in
its first iteration and kept them, where sign-off's routing and DRC checks
find none: the router reads a database that it did not write in the same
session with some markers of its own.

The scripts were not kept, and ``flow/eco.tcl`` and the Makefile are the
versions that built c5; c5 stays the capture's last sign-off.

Scan shift on the final netlists
--------------------------------

``make sim-scan-rse_lane`` and ``make sim-scan-rse_capture`` on the final
netlists::

  checked 7 chains of 7 in the maps, 0 failed, 553 shift cycles
  SCAN PASS
  checked 9 chains of 9 in the maps, 0 failed, 703 shift cycles
  SCAN PASS

and, after top-11, ``make sim-scan-rse_top`` through all 48 chains (the
top's 11 chains of 564 to 565 flops, and the l5 and c5 netlists in the
partitions)::

  checked 48 chains of 48 in the maps, 0 failed, 703 shift cycles
  SCAN PASS

Flat timing (l5, c5, top-11)
----------------------------

``scripts/flat_timing.py`` on the three sign-off runs (``--jobs 6``), 3 of 8
sessions pass::

  session                        setup         TNS      hold         TNS   x-setup    x-hold      SRAM
  rse_top_func_slow              -50.2      -164.4     -21.1       -21.1     -14.9       7.4     130.5
  rse_top_func_fast              118.0         0.0    -107.4     -8951.7     153.6     -27.0         -
  rse_top_shift_slow             917.4         0.0       7.4         0.0    2574.5       7.4         -
  rse_top_shift_fast             959.9         0.0     -66.2     -8360.5    3707.2     -27.2         -
  rse_lane_func_slow              23.1         0.0      13.5         0.0         -         -     191.8
  rse_capture_func_slow          114.1         0.0      20.3         0.0         -         -     130.5

(mbist reads as func.) The worst paths are the top's own, as in its sign-off;
on paths between the levels setup is -14.9 ps and fast hold -27.0 ps. The SRAM
path margin is 130.5 ps (80.1 ps on full-4 and top-7).

Continuous integration
----------------------

``.ci/run`` in a clean clone with an empty HOME passed on 75747a0 (776 s) and
on 1532e92 (635 s), the last commit that changed a flow script being
4e473f7.

What was not done in this pass
------------------------------

- No level but the lane is signed off at PASS: top-11 and c5 read SIGNOFF
  OPEN, every miss pending-listed with its figure.
- The top's ECO (``TOP_ECO=1``) was not run on top-11: its detailed routing
  ended at 17:05, and an ECO with its final stage and sign-off would not
  have ended within this session.
- ``make signoff`` was not run from a clean checkout.
- The capture's second ECO round is a study only; its scripts are not in the
  repository.
- The origin of the register tree's repair buffer ``wire3945`` (fanout 18,
  66 fF) in front of the 135 ps leaf was not traced: the top's databases
  could not be opened in a Python session without the partitions' LEFs.
- The lane's utilization (57.1% against 54% +-3) and the top's taps under
  the capture's keep-out are unchanged.

Next steps that these runs point to
-----------------------------------

1. The top's clock nets after the route stage's repair: keep the tree's
   wires from the full global route (or route the clock nets first and fix
   them), find where ``wire3945`` comes from, and read the clock slew at TT
   (237 ps) and the port skew at ``axi_in_reset_reg`` on that.
2. Then hold by an ECO on the detailed routes (``TOP_ECO=1``), and setup at
   the loader's clock-gate enables.
3. The capture's ECO: a second round on its own extracted parasitics works
   on the timer (sizing for slew, leaf delays for port skew), but needs the
   router to redraw only around a pin that DRT-1231 names; the pin is in the
   log only once the process ends, so that step wants a session of its own
   per attempt, or a reach that covers ``bce_word[300]_reg``.
4. The top again on the capture's new views once the capture passes.

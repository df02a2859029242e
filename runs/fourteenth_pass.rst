Fourteenth pass
===============

This pass took the top at the changed candidate loader from its routed
database to sign-off. It took the partitions' derate cover out of the top's
constraints again, and moved the detailed routing of the top's ECO rounds
into sessions of their own, so that a router stopped on a pin without an
access point starts again from the placed database. It mended clock-pin and
data slew in new steps of the ECO rounds. Top-28, the result, passes
sign-off (SIGNOFF PASS, setup +4.2 ps, hold +2.9 ps), and flat timing across
the levels passes all eight sessions (hold +1.5 ps at FF). The partitions'
port budgets still miss. Figures are at the slow corner (SS) for setup and
the fast corner (FF) for hold unless stated.

The top's constraints as top-23 built with them
-----------------------------------------------

Top-24, the one top built with the derate cover (86fc7cd), lost its core
register tree's timing in the route stage's second, full global route, which
runs after the hold repair: two tree nets took 360 and 396 ps of wire delay,
and setup read -900.2 ps. Its first global route had the same congestion as
top-23's (16.7% against 16.6% of the resources used, no overflow on either),
and the route stage's own note records that the full global route after the
repair can move timed wires, clock wires among them. The cover brought 1,054
more hold buffers at the tree stage (8,693 against 7,639), after which the
repair between the two global routes put in 424 hold buffers against
top-23's 1,958; why the second global route then detoured the tree's wires
was not found. The cover is taken out (5fe3df5): the constraints are again
those of f87870f, byte for byte.

With them the tree stage, run again by ``make``, wrote ``6_cts.odb`` byte for
byte as top-23's run did. The route stage's inputs (its scripts, the tree
database and the constraints) were then the same content as top-23's, so its
database, ``7_route.odb`` from top-23's run at f87870f, was put back in the
build folder with its reports and log and not run again (93 minutes). This
is top-25: top-23's tree and route, and the ECO rounds of this pass.

The top's ECO routing, restarted from the placed database
---------------------------------------------------------

Top-23's last ECO (387 hold buffers, 772 nets taken off) stopped in its
detailed routing with DRT-1231 on ``u_loader.skid_beat[106]_reg/SE``, a
scan-enable pin whose net had not been touched. The fallback drew the 157
nets around that cell again and ran the router once more in the same
session; that run started at the stopped run's 438 markers, stood at 15,098
after its first iteration and held at 439.

Scratch sessions on top-23's databases (nothing of them kept):

- The ECO's placement, run again, took off the same 772 nets, and the
  router stopped on the same pin at the same point of its first iteration.
- Before that run, ``pin_access`` gave the pin one preferred access point,
  as it had before, and no pin of the 772 nets was without one. The stopped
  run left every other net's wires in the database (35,166 nets with wires
  before and after).
- The same redraw of the 157 nets, run from the placed database in a new
  session, passed the stopping point; its iterations ended at 1,539, 377,
  345, 9, 7, 7 and 0 markers.

So ``flow/eco_route.tcl`` now routes the placed database that the round
writes; on DRT-1231 it lists the pin and ends with exit code 3, and ``make``
runs it again from the placed database, at most five times, with the nets
around every listed pin drawn again first. The south channel's taps, which
have no pins, go in before routing.

Top-25: the ECO rounds on top-23's routed database
--------------------------------------------------

From the stage logs (``8_eco_top_placed.log``, ``eco_top_route_*.log``,
``8_eco.log``, ``8_eco_hold_placed.log``, ``eco_hold_route_1.log``), at
d477a44 with 8 threads:

- Last ECO (``eco_top``): five SLVT swaps and three buffers for slew, 387
  hold buffers (worst hold -21.0 ps before, as on top-23), 107 taps, 772
  nets taken off. The first routing session stopped on DRT-1231 at
  ``u_loader.skid_beat[106]_reg/SE`` after 6 minutes (exit code 3); the
  second drew the 152 signal nets around that cell again and routed 924
  nets: 1,503, 363, 308, 2 and 0 markers after iterations 0 to 4, in 27
  minutes. Hold at FF through the views then read -0.5 ps (TNS -0.8 ps).
- Swap round: one cell for setup, two for hold, and the port registers'
  leaf buffers as before; setup +1.9 ps at SS, hold +0.3 ps at FF after.
- Flat list (``scripts/flat_timing.py --hold-pins``, target 2.0 ps at FF):
  208 top-side pins, 112 of them on ``u_reduce.g_lane`` registers (lane
  outputs), 46 on ``lane_bc_word`` (capture outputs), 41 on
  ``u_readout.near_data`` and 4 on ``u_lane3`` inputs. Flat hold on the
  swap round's database was -8.1 ps at FF (TNS -322.9 ps) in every mode,
  against top-21's -12.0 ps (TNS -1,245 ps); flat setup +6.2 ps at SS.
  Twelve pins stood between -10 and -5 ps, 120 between -5 and 0 and 76
  between 0 and 2 ps.
- Last hold round (``eco_hold``): 209 buffers (one view endpoint, 207 list
  pins, none left without setup room at SS), 417 nets drawn again, routed in
  one session: 784, 225, 231, 33, 3, 3 and 0 markers after iterations 0 to 6,
  in 25 minutes. Hold at FF through the views +2.4 ps after.

Two load pins kept their slew over the limit through every round:
``u_reduce.level3[0][18]_reg/D`` at 371 ps and ``[23]_reg/D`` at 363 ps (SS,
limit 320 ps), each the far end of a 168 um net along the north channel from
an OA21 at x = 213 um. The slow session had listed them, but the last ECO
looked each pin up by the timer's name, in which a bus bit's brackets are not
escaped as the database keeps them, found nothing and logged "is not a load
pin; left" (top-23's log has the same two lines). The lookup now goes
through the timer (abd3df9), which reruns the top from its last ECO:
top-26.

Top-25's sign-off (``signoff run signoff/rse_top.toml -j 6``, 24 minutes)
passed slack in every mode and corner (setup +4.9 ps, hold +2.4 ps), LVS,
DRC, IR drop, the bench, coverage and mutants (98 and 108 survive, as
before), and failed three checks::

    FAIL  electrical   13 of 19 items passed, 310 s
            fail slew/func/SS: 4 pins over; worst u_reduce.level3[0][18]_reg/D 0.3712 ns (at most 0.32), u_reduce.level3[0][23]_reg/D 0.3629 ns (at most 0.32)
    FAIL  clocks       18 of 21 items passed, 898 s
            fail slew/func/TT: 68.692 ps (at most 60), u_loader.high_data[0][73]_reg/CLK; 10 of 6218 pins over
    FAIL  record       17 of 19 items passed, 0 s
            fail cell_area_um2: 4714.9, recorded as 5248.3 (within 105)
    SIGNOFF FAIL rse_top (not signed off): 27 passed; failed: clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

- Electrical: besides the two ``u_reduce`` pins above, ``u_lane1/tw_thru_in[107]``
  and ``tw_word[107]`` read 322.5 and 321.5 ps at SS. The swap round, on the
  flow's extraction, had read them under 320 ps. At the top it now reads the
  limit 10 ps tighter (7a9671f).
- Clocks: nine ``u_loader.high_data[0]`` clock pins, up to 68.7 ps at TT, are on
  a gated leaf (``clkbuf_4_15_0__12417_``, a BUFx12f) that stood 50 um west of
  them. The tenth pin is the capture's clock pin, at 68.4 ps. The tree stage's
  pin placement (f87870f) put that pin on ``clkbuf_leaf_1_clk_core``, a BUFx8
  driving 30.5 to 33.9 fF: the pin's own 16.1 fF and a CKINVDCx16 dummy load
  beside it. On top-25's final database at TT, a trial session gave the pin:
  65.5 ps with the BUFx8 in SLVT, 57.8 ps with a BUFx16f, 56.5 ps with a
  BUFx24, and 62.2 ps with the dummy load taken off. At these pins sign-off
  read the fast corner within 1.5 ps of the typical one, since the wires and
  pin loads set these slews.

  The last hold round now reads every clock pin at FF, 5 ps under the limit
  (c91bce2). A driver whose sinks' centre lies more than 15 um away moves
  there, with the tree's dummy loads of its net. A nearer driver becomes a
  BUFx16f of its flavor. Its nets are drawn again with the round's own.

  On top-25's swap-round database (scratch session) the round sized
  ``clkbuf_leaf_1_clk_core`` and moved two gated-leaf drivers, by 49.9 and
  32.1 um. Its endpoints under 0.5 ps then rose from 1 to 23, since the
  capture's clock now comes earlier.
- Record: the figures differ from the sign-off record of top-21. They go into
  the record with the next top that passes.

Top-26: the slew fixes, and the clock mend inside the last hold round
---------------------------------------------------------------------

Top-26 started from the same database at abd3df9, with 7a9671f and c91bce2
applied before its swap round and last hold round ran. It was built in a
second build folder beside the first, which shares the partitions:

- Last ECO: the two ``u_reduce`` nets now got their buffers (``slewbuf_1``
  and ``slewbuf_2``, about 85 um along their 168 um), with five buffers and
  five SLVT swaps for slew in all. There were 387 hold buffers again and 776
  nets taken off. The first routing session stopped on the same pin. The
  second routed 928 nets: 1,535, 358, 318, 9, 7, 7 and 0 markers, in 29
  minutes.
- Swap round: with the limit read at 310 ps, eight pins were over it
  (``u_lane1/tw_thru_in`` and ``tw_word`` bits 92, 107 and 109, and two driver
  outputs). The drivers' SLVT swaps left none. Setup +1.8 ps at SS, hold
  +0.9 ps at FF.
- Flat list: 192 pins.
- Last hold round:
  - The clock mend found three drivers. It sized ``clkbuf_leaf_1_clk_core``
    from BUFx8 to BUFx16f, and moved ``clkbuf_4_15_0__12417_`` (49.9 um, with
    its dummy load) and ``clkbuf_4_15_0__12416_`` (32.1 um).
  - Then 19 view endpoints and 176 list pins took 195 buffers.
  - The route took 604, 190, 198, 23, 20, 20, 6 and 0 markers, in 27 minutes.
  - Its report after extraction read hold at FF of -14.6 ps (TNS -42.6 ps).
    The -14.6 ps path is the scan path from ``u_loader.high_data[0][64]_reg``
    to ``high_data[0][176]_reg/SI``; -7.6 ps runs from ``[77]`` to ``[189]``.
    Three capture outputs into ``lane_bc_word`` registers read -3.3 to -1.5 ps.
  - The moved leaf driver brought its registers' clock about 50 ps earlier:
    544.8 ps at FF on top-25's sign-off, about 491 ps here. The round had
    timed its changes on the last ECO's parasitics, which still held the
    50 um wire.
  - Setup into those registers keeps 539 ps at SS, so only hold suffers.

Top-26 was not signed off. The clock mend became a round of its own
(``flow/eco_clock.tcl``, b59d440), between the swap round and the flat list. It
is routed and extracted, so that the flat list and the last hold round read
the moved clocks: top-27.

Top-27: the clock round on its own, with the capture's driver sized up
----------------------------------------------------------------------

Top-27 built from b59d440 and 3b8fca1 in the second build folder, from
top-26's swap-round database.

- Naming the new round in ``flow/eco_route.tcl`` changed the last ECO's
  stamp, and make began that round again. It was stopped in its first
  session. The script went back to its content of d477a44 (3b8fca1): the
  clock round routes as ``eco_hold`` and then renames its parasitics and
  reports. The last ECO's stamp was then written from that content, which
  is the content top-26's last ECO ran with. Its outputs were touched to
  stand after the stamp.
- Clock round: the same three drivers as in top-26. Six nets were routed in
  24 minutes: 227, 134, 133, 1 and 0 markers. Extracted, hold at FF read
  -14.6 ps (TNS -128.1 ps), on the same scan paths.
- Flat list: 470 pins, where top-26 had 192. 294 were on ``lane_bc_word``
  registers, against 46 on top-25: the capture's clock came earlier behind
  the BUFx16f. Seven pins stood under -10 ps, 74 between -10 and -5, 263
  between -5 and 0, and 126 between 0 and 2 ps. The list includes
  ``u_loader.high_data[0][176]_reg/SI`` at -14.58 ps.
- Last hold round: 79 view endpoints and 435 list pins took 519 buffers,
  and 990 nets were drawn again. Routing stood at 5,177, 2,046 and 1,775
  markers after three iterations. Top-21h had gone the same way. The round
  was stopped, 23 minutes into its routing.

So the clock round now gives a partition's clock pin a BUFx12f of its own,
beside the pin, and leaves the shared driver at its size (11b3739). The
capture's clock then comes a buffer later, not earlier: top-28.

Top-28: the clock round with a buffer at the capture's clock pin
----------------------------------------------------------------

Top-28 builds from 11b3739 in a third build folder, from top-26's swap-round
database. Its clock round put ``clkpin_0`` (BUFx12f) beside
``u_capture/clk`` to drive it alone. It moved the two gated-leaf drivers as
before.

- The build's make was stopped by mistake 12 minutes into the clock round's
  routing session. That session ran on alone and ended with exit code 0
  and 0 markers: 215, 140, 135, 1 and 0 after iterations 0 to 4, in 24
  minutes. Part of that time it shared the cores with top-27.
- The two steps left in the make recipe were then run by hand, as the
  Makefile writes them: the renaming of ``eco_hold.spef`` and of the four
  ``eco_hold_*.rpt`` reports to the clock round's names. Make was started
  again and took the round as built. Extracted, the round read hold at FF
  of -15.3 ps (TNS -24.3 ps).
- Flat list: 200 pins. 116 were on ``u_reduce.g_lane``, 43 on
  ``u_readout.near_data``, 23 on ``lane_bc_word`` (46 on top-25), and 5 on
  ``u_lane3`` inputs. The worst were the two scan paths above, at -15.28
  and -8.14 ps. One pin stood under -10 ps, 20 between -10 and -5, 113
  between -5 and 0, and 66 between 0 and 2 ps. Flat hold on the clock
  round's database was -15.3 ps at FF (TNS -368.9 ps); flat setup was
  +4.9 ps at SS.
- Last hold round: 4 view endpoints and 198 list pins took 205 buffers, and
  405 nets were drawn again. The markers after iterations 0 to 6 were 447,
  156, 146, 9, 5, 5 and 0, in 25 minutes. Hold at FF through the views then
  read +2.9 ps.

Top-28's sign-off, from the main tree with ``-D layout`` set to its build
folder, ``-j 14`` and ``--record``, took 13 minutes::

    PASS  electrical   19 of 19 items passed, 190 s
    PASS  slack        45 of 45 items passed, 191 s
    PASS  lvs          7 of 7 items passed, 478 s
    PASS  clocks       21 of 21 items passed, 528 s
    PASS  drc          3 of 3 items passed, 754 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +4.2 ps, hold +2.9 ps, 51,107 timed endpoints, 214.97 mW,
cell area 4,715.4 um2, wire length 396,040 um. The mutant check left 98 and
108 (control) alive, as before. ``runs/signoff.csv`` holds its figures. The
final picture is ``runs/pictures/rse_top_28_final.png``.

Flat timing across the levels (``scripts/flat_timing.py``) on top-28's sign-off
outputs with those of l5 and c7 (r13), 6 jobs, passed all eight sessions.
The script as a whole fails on the port budgets::

    rse_top_func_slow                4.2         0.0      16.6         0.0      81.3      21.4     130.5   -146.1   -139.9     20.8   125  PASS
    rse_top_func_fast              190.4         0.0       1.5         0.0     279.8       1.5         -    -23.8   -117.3     98.0   129  PASS
    flat_timing: 8 of 8 sessions pass: PASS
    port budgets: 75 misses over the engine's sessions: FAIL

Flat hold at FF is +1.5 ps in every mode (top-21: -12.0 ps). The last hold
round's flat list had said -15.3 ps before its buffers.

The 75 budget misses, against 65 on top-21:

- the lanes' station inputs, late by up to 146.1 ps at SS (``u_lane2/tw_word[112]``);
- the capture's broadcast outputs, early by up to 139.9 ps;
- the capture's fail inputs, late by 70.4 ps;
- the capture's far outputs, early by 48.8 ps;
- the lanes' far inputs and outputs, by up to 23.5 ps;
- the shift sessions' test inputs and outputs.

They stay in the pending list: the partitions' budgets must be derived again
from the top as built.

``make handoff-rse_top``, the top's three timing views and the chain map
were then written for top-28. The chain map has 48 chains as before: the
top's 2 x 564 and 9 x 565 with 4 lock-up latches, the capture's 8 x 636 and
1 x 637, and each lane's 5 x 486 and 2 x 487. The top's own checks that read
the final database were not run again on top-28: ``check-targets`` and the
scan-shift, four-state and latency simulations. The README names top-21 for
those figures.

Other runs and checks
---------------------

- The partitions' swap round, with the top's tighter slew reading in
  ``flow/eco_swap.tcl``, was run again on both partitions' databases (lane at
  4 threads, capture at 4). Each wrote ``8_eco.odb`` byte for byte as before,
  so their final stages did not run again.
- CI (``.ci/run`` in a clean clone with an empty HOME) passed on b59d440 in
  16 minutes. The later commits change the top's ECO scripts, the Makefile's
  top rules and the records, none of which CI runs.
- ``duplicates --change --base f63b322`` names three places:
  ``flow/eco_route.tcl`` repeats ``flow/eco.tcl``'s marker parsing and
  ``flow/eco_common.tcl``'s pin lookup, and ``flow/eco_clock.tcl`` opens with
  the same fourteen lines as ``flow/eco_hold.tcl`` (parasitics and
  constraints at the fast corner). Folding them into
  ``flow/eco_common.tcl`` would rerun the partitions' ECO rounds, so it is
  left for a pass that rebuilds them. The clock round also borrows the
  ``eco_hold`` name in its routing session (see the Makefile).
- Not run in this pass: the partitions' sign-off (their databases are those
  of r13), flat timing on a sign-off run of the top at the current RTL, the
  port budgets, ``make signoff`` as one run, and the gate-level simulations
  of the top's final netlist at the current RTL.

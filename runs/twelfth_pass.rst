Twelfth pass
============

This pass made the top's tree stage repeatable, gave the top's last hold
round the flat timing of the whole engine to repair against, and built the
top again by ``make`` from its tree stage (top-22), on the same l5 and c7
partitions. No RTL changed. Figures are at the slow corner for setup and
the fast corner for hold unless stated.

A repeatable tree stage
-----------------------

Top-14 to top-21 stood on top-14's routed database, because the top's tree
stage wrote a different database on every run. The step that differed was
``optimize_mirroring`` after the tree's detailed placement: it flipped four
delay buffers one way or the other from run to run. The stage now skips it
at the top (``flow/cts.tcl``); the partitions keep it, since their tree
stages were always repeatable. Three runs of the top's tree stage without it,
two at 4 threads and one by ``make`` at its 8, wrote the same
``6_cts_tree.odb`` (MD5 985a61af...). Two runs of the whole stage by
``make`` at 8 threads, one in a second clone's build folder and one in the
working one, wrote the same four databases:

==================  ================================
Database            MD5 (both runs)
==================  ================================
6_cts_tree.odb      985a61aff95be29aa97bdf2e226b9a91
6_cts_hold.odb      aeeaeeab9836bcfa55e870e8508fe926
6_cts_axi.odb       eeb555da4af5abb3db0b6e4d8ce06636
6_cts.odb           d83a4975e71cc04a1be165b776a5744f
==================  ================================

The change to ``flow/cts.tcl`` also ran the partitions' tree stages again,
which wrote the same databases as before (lane 92de5c15..., capture
5a09e180...), so nothing after them ran.

Changes to the flow
-------------------

- ``flow/flat_netlist.tcl`` and a new make stage, ``flat_hold``, after the
  top's swap round: the swap round's database is written as a netlist and
  extracted, and ``scripts/flat_timing.py --hold-pins`` times it flat with
  the partitions' final netlists and parasitics, in func, mbist and shift at
  FF, then at SS for the listed pins. For every endpoint under 2 ps of hold
  at FF, ``scripts/flat_hold_pins.tcl`` walks back along its worst path to
  the nearest load on the top's side: the endpoint where a top-level cell
  captures, else the input pin of the partition that captures. The list
  gives each such pin its worst flat hold slack at FF and its flat setup
  slack at SS.
- ``flow/eco_hold.tcl`` buffers each pin on that list as well as the
  endpoints that the fast view session finds within 0.5 ps. A pin gets
  ``ceil((2 - slack) / 8)`` BUFx2 in RVT (one BUFx2 gives 10.4 ps at FF into
  a flip-flop with an ideal input slew, so 8 ps errs towards one too many),
  as many as its flat setup slack at SS allows at 40 ps a buffer with 30 ps
  kept. The flat target of 2 ps stands for the routes that the round draws
  again around the new nets.
- One top ECO path in make: the top's routed database goes straight to its
  last ECO (``flow/eco_top.tcl``). The ``TOP_ECO`` setting, its stamp and
  the top's pass-through ECO stage are gone from the Makefile. The top's
  former branches remain in ``flow/eco.tcl``, unused, because editing that
  file reruns the partitions' ECO stage.
- ``flow/eco_lock.tcl`` holds the cell-locking procedures that
  ``flow/eco_top.tcl`` and ``flow/eco_hold.tcl`` share.
- Each layout session's wall time and peak memory are written beside its
  log (``logs/STAGE.time``, by ``/usr/bin/time``).

Trial of the flat hold list on top-21
-------------------------------------

The list was first made from top-21's sign-off outputs (l5, c7, top-21). Its
fast sessions found 560 endpoints under 2 ps of hold at FF in func (the
same in mbist and shift), traced to 507 top-side pins, none untraced:

=================================  =====  ========================
Pins                               Count  Buffers by the rule
=================================  =====  ========================
Top registers (``lane_bc_word``     173    142 x 1, 31 x 2
and others)
``u_lane3`` inputs                 222    217 x 1, 5 x 2
``u_lane2`` inputs                 89     84 x 1, 5 x 2
=================================  =====  ========================

(one ``u_lane3`` pin needed none). The lane pins are the station words
(``bc_word``, ``tw_word``) and the weights. A copy of the round that stops
before detailed routing put 582 buffers into top-21's swap-round database;
they legalized with every other cell in place (largest move 17.6 um).

Top-22 (``make``, from the repeatable tree stage)
--------------------------------------------------

``make build/rse_top/8_eco.odb`` at d558850 ran the top's tree stage and
everything after it on the l5 and c7 views. The route stage came out close
to the old one: the grid repair's crossing figures were the same to the
tenth of a picosecond as in the second clone's run, and detailed routing
ended with no marker after nine iterations.

=================  ============  ===========  =========  ============
Stage              Setup (ps)    Hold (ps)    TNS hold   Peak memory
=================  ============  ===========  =========  ============
Route, top-14      -37.4         n/r          n/r        n/r
Route, top-22      -19.5         -12.2 (FF)   -995.2     20.2 GB
=================  ============  ===========  =========  ============

The last ECO (``flow/eco_top.tcl``) put in 457 hold buffers, its cap of 1%
(RSZ-0060, 495 endpoints short at FF before it, worst -26.2 ps), and marked
918 nets for routing. Its detailed routing stopped in the second iteration
at 489 markers with DRT-1231 (no access point on
``u_reduce.level3[0][38]_reg/SE``). The fallback drew the 113 nets around
that cell again and restarted the router, which began at 17,606 markers and
stood at 4,588, 3,349 and 3,622 after three iterations (40 min). An earlier
top run of this stage that took the same fallback went the same way and
then held at 250 markers for its last eleven iterations. The run was
stopped at 23:53, 78 minutes into the stage, since it could not reach
sign-off within the session. The tree and route databases stand in the
build folder for the next run, whose ECO must keep the router's first
attempt (or place the hold buffers clear of pin access) rather than restart
it.

Stage times of the top, as measured in this pass (8 threads):

==============================  ===========  ============
Stage                           Wall time    Peak memory
==============================  ===========  ============
Tree (four sessions)            10 min       n/r
Route                           95 min       20.2 GB
Last ECO (stopped)              78 min +     16.1 GB
==============================  ===========  ============

With the partitions' 50 and 73 minutes from a clean checkout (ninth pass),
the top's earlier stages (about 20 min), the last ECO as on top-21 (45 min),
the swap round (10), the flat list (10), the last hold round (30 to 50),
the final stage and hand-off files (15) and sign-off of the three levels
with the own checks (about 60), a clean ``make signoff`` would take about
6 h 30 min run one step after the other. That is over the 6 h that one
session allows, and it was not run.

Lane and capture sign-off again (r12)
-------------------------------------

The lane and the capture, on the databases of l5 and c7, were signed off
again with ``--record`` (``build/signoff/r12``, ``-j 6`` each beside the
top's ECO): SIGNOFF PASS on both, 28 checks each, with the same figures as
l5 and c7 (lane setup +23.1 ps, hold +5.9 ps; capture setup +114.1 ps, hold
+5.9 ps). The lane took 700 s (6.1 GB), the capture 723 s (6.2 GB). The
locked die-area goals pass (lane 11,860 um2, capture 29,041 um2).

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

The routed top is in ``runs/pictures/rse_top_22_route.png``. From the
logs (``7_route.log``, ``8_eco_top.log``, ``eco_top_route_1.log``)::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO RSZ-0032] Inserted 457 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.
    ECO top: 918 nets rerouted
    [ERROR DRT-1231] Pin u_reduce.level3\[0\]\[38\]_reg/SE does not have access point
    ECO: detailed routing stopped on DRT-1231 at u_reduce.level3\[0\]\[38\]_reg/SE; 113 nets around it drawn again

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

At 55b0694, the lane and the capture, on the databases of l5 and c7, were signed off
again with ``--record`` (``build/signoff/r12``, ``-j 6`` each beside the
top's ECO): SIGNOFF PASS on both, 28 checks each, with the same figures as
l5 and c7 (lane setup +23.1 ps, hold +5.9 ps; capture setup +114.1 ps, hold
+5.9 ps). The lane took 700 s (6.1 GB), the capture 723 s (6.2 GB). The
locked die-area goals pass (lane 11,860 um2, capture 29,041 um2).

The cell at the DRT-1231 and every cell within 1 um of it stand where the
route stage left them, with the same masters, in a copy of the ECO that
stops before detailed routing (the 457 buffers in, legalized). So the
missing access point does not come from the ECO's placement; it arose in
the router's second iteration, on wires that the ECO did not move. The
cause is not found yet.

Views against flat timing, before any change to the views
----------------------------------------------------------

For each group of crossing pins, the ten with the worst flat hold slack at
FF on top-21 (func, the flat hold list's fast session) beside the slack
that the top's sign-off reads at the same pin through the partitions'
views (``timing/func/FF/sta.tsv`` of top-21):

==========================  =====  ====================  ====================  ==========
Pins                        Count  Flat, worst ten (ps)  View, same pins (ps)  Mean gap
==========================  =====  ====================  ====================  ==========
Top registers from the      195    -11.95 to -8.68       +0.77 to +3.72        11.7 ps
capture (``lane_bc_word``)
``u_lane2`` inputs          89     -7.87 to -5.35        +0.89 to +3.73        8.3 ps
``u_lane3`` inputs          223    -6.81 to -5.66        +0.99 to +1.85        7.2 ps
==========================  =====  ====================  ====================  ==========

The views read every one of these pins 7 to 14 ps better than flat timing
does, which is the whole of the miss. On the capture's side part of it is
the view's lumped clock-pin load (eleventh pass); on the lanes' inputs the
view's hold requirement at the pin stands for the lane's own tree, and the
gap there has not been split into its parts. The view change that the
closure plan names (a clock entry buffer at each partition's clock pin, and
views written with the clock slew that the top's tree delivers there) means
rebuilding both partitions and the top, and was not started in this pass.

Top-21h: the flat hold list on top-21 (stopped)
-----------------------------------------------

To judge the flat hold round without waiting for top-22, ``flow/eco_hold.tcl``
as committed at 55b0694 ran by hand (6 threads) on top-21's swap-round
database with the list made from top-21's sign-off outputs (above). It took
the 36 view endpoints and 504 list pins (two left without setup room at
SS, among them ``u_loader.side_data[1][104]_reg/D`` at 57 ps), put in 581
buffers and drew 1,120 nets again. Detailed routing did not converge:

=========  =======  =====  =====  =====  =====
Iteration  0        1      2      3      4
=========  =======  =====  =====  =====  =====
Markers    10,208   3,182  2,555  2,111  2,035
=========  =======  =====  =====  =====  =====

The markers were shorts, end-of-line keep-outs and spacing on M2 to M6,
spread over the channels where the buffers stand beside the top's station
registers and at the partitions' edges. It was stopped after 65 minutes,
since it could not reach sign-off within the session, and nothing of it is
kept. So one buffer per missing pin, about 550 of them in the channels, is
not a cure as built: the next attempt must take most of the miss at its
source (the views, or the clock at the partition's pin) and leave the
round a few tens of buffers.

Study: the partitions' clocks moved at the top
----------------------------------------------

Most of the flat misses sit on whole partition edges: out of the capture,
into ``u_lane2`` and ``u_lane3``, and through ``u_lane1``'s feedthrough from
the capture. So a later clock at the capture's pin and an earlier one at
the two lanes' would take most of them without a buffer on any data net.
A flat session on top-21 (l5 and c7 as signed off in r12, func) scaled the
clock delay of the top's buffer before each partition's clock pin by a
derate worth the shift named below (taking that BUFx4 at 25 ps), and read
what was left. Paths inside the top and the views are untouched. These are
study figures, not a layout:

==============================  ===========  ==========  ==========  ==========
Shift at FF                     Worst hold   Under 0 ps  Under 2 ps  Setup (SS)
==============================  ===========  ==========  ==========  ==========
None (top-21)                   -12.0        405         560         +6.8
Capture +10 ps                  -7.9         279         403         +6.8
Capture +12, lane 3 -8 ps       -7.9         96          161         +6.8
Capture +12, lanes 2, 3 -8 ps   -7.0         17          91          +6.8
==============================  ===========  ==========  ==========  ==========

With all three shifts the worst crossings at FF are ``u_lane0`` out
(-7.0 ps, unchanged) and ``u_lane2`` out (-6.0 ps), the capture keeps
+3.1 ps in and +2.2 ps out, and at SS the capture's input setup rises from
+9.7 to +41.0 ps while the slowest other crossing keeps +103.9 ps. Hold
at SS stays at +11.5 ps everywhere. The next top run therefore moves the
clock at the capture's and the lanes' pins first (a buffer of a different
size or flavour before each pin, chosen against flat timing), and leaves
the last hold round the 91 pins that remain, about a sixth of top-21h's
buffers.

The path through u_lane1
------------------------

The hold miss that the flat run counted both into and out of ``u_lane1``
(-7.25 ps at FF, func) is one path through its broadcast feedthrough:
``u_capture/bcw_word[222]_reg`` (the capture's output register for the
west end) through three cells inside the capture to
``u_lane1/bc_thru_in[222]``, two BUFx2 inside the lane to
``u_lane1/bc_thru_out[222]``, and on to ``lane_bc_word[222]_reg/D``, the
top's station register for ``u_lane0``. There is no register or logic in
the lane. The station is clocked about 106 ps after the capture's output
register (after pessimism removal) and the data take 111 ps at FF. Nothing
on the way has a hold budget: the capture's outputs carry a minimum output
delay of 0, and the lane's feedthrough has a 250 ps maximum and no minimum
(it adds as little as 33 ps at FF).

Port budgets at the partitions' pins
------------------------------------

``scripts/flat_budgets.tcl`` (sourced by the flat sessions of the engine)
now reads each partition's port groups and budgets from its own
constraints, in the session's mode, and measures the latest and earliest
arrival at every pin of every copy against that copy's mean clock. A miss
is a MISS line with a verdict of its own beside the slack. On top-21 it
finds 65 misses over the six sessions of the engine; the figures, with
each budget's derivation, are in the Partition interfaces (port budgets).
The lanes' ``registered_min`` of 20 ps is the budget that the flat hold
misses break: the top's data reach ``u_lane2`` as early as 12.4 ps before
its mean at FF, 32.4 ps short of it. In shift every pin of both levels
carries 40% of the period on each side, which no top can meet; that budget
needs a new derivation.

Utilization and the hand-off
----------------------------

- ``scripts/check_targets.py`` and ``scripts/check_floorplan.py`` hold the
  placement stage's utilization to its target within one point and report
  the final figure as information (the specification states the basis).
  Lane 53.56% placed (57.15% final), capture 52.84% (54.96%). Both fail on a
  database of the wrong level (52.84% against 54%).
- ``scripts/cell_breakdown.py`` counts each final database's cells by kind.
  At the top (top-21) 17,170 of the 19,417 cells added after placement are
  hold buffers, 14,692 of them from the tree stage's first hold session;
  they end at the top's flip-flop D pins (fed from ``cand_data`` and other
  ports at a minimum delay of 0), at the lanes' ``bc_word`` and ``tw_word``
  inputs (the one such path read asked 125 ps of hold at FF through the lane view), and at scan SI pins.
- ``scripts/chain_map.py`` traces all 48 chains in the final netlists and
  writes the chain map (``make chain-map``); the scan shift simulation takes
  its chains from it and passed through all 48 on top-21's netlists. The
  top's chains hold 564 and 565 flops; the integration notes' 559 and 560
  were stale.
- ``scripts/mbist_map.py`` writes the MBIST map from the RTL into the
  Integration notes; ``scripts/mbist_gates.py`` runs the march on the final
  netlists (record: MBIST march).
- ``make handoff`` now also writes the top's LEF and its Liberty at every
  corner (in the functional mode), besides every partition view and the
  chain map. The top's views were written by hand from top-21's database
  (28 s and 1.3 GB at the fast corner), not yet by make.

What was not run
----------------

- A clean ``make signoff`` from an empty build folder, at any level.
- The top from its last ECO onward (top-22), and so the top's hand-off
  files, its sign-off and flat timing on a repeatable top.
- Flat timing after any of the cures above; the shift study's figures
  come from derates in a timing session, not from a layout.

CI (``.ci/run`` in a clean clone with an empty HOME) passed on 577aefb in
about 14 minutes and on e1e6e89 in about 20 (6 cores each), and on 84e42cf
in about 14 (11 cores).

Fifteenth pass
==============

The machine was new and the build folder empty. One ``make signoff`` built
every level from the committed files and signed them all off: the lane and
the capture (r15) and the top (top-29) pass sign-off, flat timing passes all
eight sessions, and ``check-targets``, the scan shift, four-state and latency
simulations and ``check_floorplan.py`` on every final database pass. The
run fails only on the partitions' port budgets (75 misses), as top-28 did.
The ``resets`` run gained a step that catches a queued bank descriptor left
over a core reset. Figures are at SS for setup and FF for hold.

The resets run
--------------

A capture sequencer whose staged bank descriptor survives the core reset
(``rse_capture_seq.sv``, ``next_valid`` not cleared) passed every run. The
old sweep read ``STATUS`` and the counters before it sent anything after a
reset, and ``reset_e``'s banks are only a few rows long, so the stale run was
replayed and finished before new dies arrived. The run now cuts a generated
die (``reset_f``, banks of 1,000, 1 and 600 records) with a core reset at
eight points from 200 to 340 cycles into the case and restarts both links
with ``reset_e`` in the first cycle after the release. With the fault
applied to a copy of the RTL the run stops::

    BENCH FAIL case reset_e: 1 of 3 results after 3000 cycles (fail beat 128 of 128, set 3) (test resets, cycle 54827)

The other eleven runs pass on that copy. On the RTL all twelve pass, and
``resets`` takes 0.71 s instead of 0.62 s. The fault shows as a hang caught
by the case's cycle limit, not as a wrong beat. Power-up with random flop
values is not covered by this step.

One make signoff from an empty build folder
-------------------------------------------

``make -j2 signoff`` at 12f852b (3099ff4's bench; the partitions and top
built from the same stage inputs) ran from 09:05 to 14:10, after the
partitions had been built by ``make views`` from 08:02 (8 threads for the
top and capture, 4 for the lane). Its first attempt stopped at once: the
chain map needs the top's ``5_scan_chains.json``, which the scan stage
writes beside its database but no rule named, so only a folder that already
held it could build the map. The file is now a target of the scan stage
(12f852b).

==========  ========  ========  ==================================  ==============
Level       Setup     Hold      Other figures                       Sign-off
==========  ========  ========  ==================================  ==============
rse_lane    +23.1     +5.9      22,753 cells, 24.78 mW              SIGNOFF PASS
rse_capture +114.1    +5.9      4,483.6 um2, 94.96 mW               SIGNOFF PASS
rse_top     +4.2      +2.9      4,715.4 um2, 214.97 mW, 396,040 um  SIGNOFF PASS
==========  ========  ========  ==================================  ==============

Every figure equals r13's and top-28's, and the record check passed at each
level against ``runs/signoff.csv`` (not rewritten). The top's stages came
out as top-23's and top-26's: 7,639 hold buffers in the tree stage, route
+0.9 ps and -21.0 ps (RCX), the last ECO stopped on DRT-1231 at
``u_loader.skid_beat[106]_reg/SE`` after 6 minutes and routed in the second
session (32 min), swap round +1.8 ps and +0.9 ps, 200 pins on the flat list.
So top-28's hand-finished clock round and its borrowed route database are
now reproduced by ``make`` alone. Wall times (``logs/*.time``): lane route
38 min, capture route 27 min and timing ECO 24 min, top route 55 min, clock
round route 27 min, last hold round route 27 min. The mutant checks leave
lane 94 and 95, capture 9 and 12, and top 98 and 108, as before.

Flat timing (``build/flat_timing/flat_timing.rpt``)::

    rse_top_func_slow   4.2  0.0  16.6  0.0  81.3  21.4  130.5  -146.1  -139.9  20.8  110  PASS
    rse_top_func_fast 190.4  0.0   1.5  0.0 279.8   1.5      -   -23.8  -117.3  98.0  113  PASS
    flat_timing: 8 of 8 sessions pass: PASS
    port budgets: 75 misses over the engine's sessions: FAIL

CI (``.ci/run`` in a clean clone, empty HOME) passed on 12f852b in 12
minutes.

Where the budget misses come from
---------------------------------

The partitions' budgets count from each partition's own mean clock arrival
and allow 30 ps of skew between the trees. Scratch sessions (nothing
committed) measured the register clock means inside each partition on its
final database (SS 292.9 ps lane, 302.8 ps capture; FF 170.4 and 179.8 ps),
which lie within 10 ps of the largest insertion in each view, and the
partitions' clock pins on the top's routed database (route stage, its own
extraction). Pin plus internal mean gives each copy's register mean:

===========  ============  ============
Copy         SS (ps)       FF (ps)
===========  ============  ============
u_capture    944.6         598.9
u_lane0      1,010.3       630.0
u_lane1      947.5         590.1
u_lane2      933.2         590.6
u_lane3      972.2         617.3
===========  ============  ============

The tree stage sets each pin from the mean of the top registers on that
partition's own pins, and those means differ by region (lane 0's 981 ps
against lane 2's 909 ps at SS in ``6_cts_tree.log``). The partitions thus
stand up to 77 ps apart at SS, where the budgets allow 30, and the capture's
words reach lane 0 and lane 3 with that skew against them. The top mends it
with hold buffers on the broadcast nets, which then make the station inputs
late. The clock round's own buffer at the capture's pin brings the capture
earlier still. A fix places every partition against one target, the core
registers' mean, and needs a top built again through its tree; it was not
tried in this pass.

Not done
--------

- The port budgets still miss (75), so version 1.0 is not released.
- The duplicates named last pass (marker parsing and pin lookup in
  ``flow/eco_route.tcl``, the opening of ``flow/eco_clock.tcl``) stay, since
  folding them reruns every level's ECO rounds.
- The new step was run on the RTL, and by sign-off's gatesim on each level's
  netlists (passed); not under Icarus on the final netlists of all levels.

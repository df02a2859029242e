Fifth pass
==========

This pass changed the RTL at three places that top-7's sign-off named,
rebuilt both partitions with the flow scripts as they now stand, and changed
the top's power grid, its flow constraints and its route stage. Figures are
at the slow corner for setup and the fast corner for hold unless stated.

RTL changes after the freeze
----------------------------

Each change has its reason in the top-7 sign-off run (Fourth pass):

- Capture input buffer (``rse_capture_input``). The two entries' 513-bit
  registers sat behind clock gates whose enables took ``fail_valid``. The
  capture's slow view gave that pin a setup arc of 193 ps (the gate's clock
  is taken early in the tree) beside a hold arc of 128 ps, and at the top the
  pin's setup and hold slacks added up to less than zero (+31.8 ps and
  -40.9 ps at SS). The enables are now ``~head_valid | pop`` for the head and
  ``head_valid & ~spare_valid & ~pop`` for the spare; only the valid flags
  take ``fail_valid``. A word loaded without a beat is never read, since its
  entry's flag stays clear, and the spare is never full while
  ``fail_ready`` is high, so the entries hold the same beats as before.
- Capture MBIST selection. ``mbist_sel`` drove a 16-way mux across all
  collars straight from the pin (setup arc 130 ps; flat setup -29.8 ps from
  ``capture_mbist_sel[0]_reg``). It is now registered on entry, so
  ``mbist_result`` follows it two cycles later; the register map's bound
  (``MBIST_RESULT`` within 8 core cycles of the ``MBIST_SEL`` write's
  response) still holds, with 6.
- Lane configuration copies (``rse_top_ctrl``). One mid-strip register drove
  ``cfg_weight_row``, ``cfg_weight_col`` and ``mbist_sel`` into all four
  lanes, 573 ps to lane 3's pin, so the route stage set lanes 2 and 3's clock
  pins 74 and 86 ps late, which then broke hold at their ``bc_word`` and
  ``tw_word`` pins (460 of the 582 fast-corner misses). Each lane now has its
  own copy, kept apart in synthesis with ``(* keep *)``.

The bench (12 of 12 runs), coverage and mutants pass on the changed RTL
(``signoff run signoff/rse_top.toml --only lock,design,bench,coverage,mutants``),
and so do the four-state and latency simulations.

Partitions rebuilt
------------------

Both partitions were built again with ``make`` in ``build/``: the capture
from synthesis (its RTL changed), at 8 threads, which the Makefile now pins
for it as for the top; the lane from its clock tree at 4 threads, since its
tree, route and ECO stages had last run on earlier versions of
``flow/cts.tcl`` and ``flow/route.tcl`` whose top branches have changed
since. The partitions' power-grid stage was not rerun by make after the
top's branch of ``flow/pdn.tcl`` changed: it was run once more by hand on
each partition's floorplan database, gave byte-identical databases, and
those replaced the old ones with new stamps. The lane's ECO stage, run
again after ``flow/eco.tcl`` changed, also gave an identical database.

The capture's ECO stopped twice in detailed routing on
``bce_word[300]_reg/D`` (DRT-1231, a pin without an access point), a net
that the ECO had not redrawn. The ECO redraws the nets of every cell within
a reach of a changed cell; at 1 um that cell was outside it, at 3 um the ECO
redrew 12,415 nets (4,256 before) and routed clean in 23 min at 8 threads.
Should the router still stop on DRT-1231, the ECO now draws every net again
from a new full global route (see the study below).

==========  ===============  ===============  ===============
Sign-off    full-4           lane l5          capture c5
==========  ===============  ===============  ===============
Verdict     PASS, PASS       PASS             OPEN
Setup (SS)  +17.3, +6.9 ps   +23.1 ps         +114.1 ps
Hold (FF)   +6.5, +6.9 ps    +5.9 ps          +6.1 ps
Slew        met              met              5 pins, 336 ps
Port skew   met              0.024 ns         0.0519 ns
IR drop     0.77%, 0.76%     0.77%            0.91%
Cells       22,779, 30,028   22,753           30,526
Util.       57.2%, 54.6%     57.1%            55.0%
SLVT        10.3%, 11.1%     10.3%            6.4%
==========  ===============  ===============  ===============

(The full-4 column gives the lane first, then the capture.) The c5 run
itself read FAIL, since its two misses were not yet listed; with them listed
a second run on the same layout (``build/signoff/rse_capture_c5b``) reads
SIGNOFF OPEN. The capture's
setup went from +6.9 to +114.1 ps, since the fail link no longer reaches a
clock gate's enable. Its two misses are small: five pins at 336 ps of slew,
and one port register (``u_input.head_last_reg``) 52 ps ahead of the mean
clock arrival, 1.9 ps beyond the limit. Both are listed in
``signoff/pending``.

A study in a folder of its own (the c5 route-stage database, ECO and the
stages after it at 6 threads, signed off with ``-D layout=FOLDER``) tried two
changes to the ECO:

- a slew margin of 15% in place of 5%: the repair resized cells that the
  legalizer could not place among the locked ones (four overlaps,
  DPL-0033), and the stage stopped;
- keeping the clock nets of the neighbour cells that the ECO redraws, at the
  margin of 5%: SIGNOFF OPEN on the same two checks, slew on 6 pins up to
  329 ps and port skew 0.0524 ns at the same register. So the redrawn clock
  wires are not the cause of the port skew.

Neither was kept; ``flow/eco.tcl`` is the one that built c5. In the first
study the router stopped on DRT-1231 (on ``u_sram_a4.ram_wdata[37]_reg/D``)
and the ECO's fallback drew every net again from a new full global route;
with the four overlapping cells in place that route ended its sixteen
iterations at 793 violations. The fallback has thus run once, but not yet on
a legal placement.

The top's power grid, constraints and route stage
-------------------------------------------------

- Power grid. The channels' rail-to-M7 stacks were as wide as the strap,
  two cuts, with M3 pads 0.368 um wide at every rail, about ten M3 tracks
  shut under each strap (read from the top-7 grid database). 56 of top-7's 57
  router shorts were M3 wires against such pads, most under the strap pair in
  the channel east of the capture. The stacks are now one cut wide
  (``add_pdn_connect -max_columns 1``), with 0.018 um pads.
- Flow constraints. The flow's session held the test inputs' hold false, so
  no repair saw the hold from ``scan_in`` into each chain's first flop, which
  top-7 missed in shift by up to 68 ps. The flow now also gives the test
  inputs an earliest arrival at scan_clk's mean register arrival, as shift
  does. (A latest arrival there as well made every scan enable miss setup by
  about 350 ps under the 5.9 ns bound of the other modes, in a first try on
  the study below, and was taken out.)
- Route stage. The top's repair moved to ``flow/route_top.tcl``, which only
  the top's stamp hashes, and it repairs hold once more after its final full
  global route, whose new wires had left top-7 at a hold TNS of -2,397 ps
  where the repair had ended at -27 ps. The new buffers are routed
  incrementally.

Study on the new RTL (top9, through global routing)
---------------------------------------------------

The top was built from synthesis on the new RTL with the full-4 views of
both partitions, in a folder of its own at 6 threads, and its route stage
was run up to the end of the repair (a copy of ``flow/route.tcl`` cut before
the detailed route)::

  ROUTE: u_capture worst setup slack -51.6 ps into, 228.5 ps out of
  ROUTE: u_lane2 worst setup slack 61.8 ps into, 244.2 ps out of
  ROUTE: u_lane3 worst setup slack 83.9 ps into, 224.1 ps out of

Lanes 2 and 3 need no clock-pin delay now (74 and 86 ps on top-7). The
capture (still its full-4 view, with the clock gate on ``fail_valid``) got
three buffers.

============================  ==============  ==============
Global route, after repair    top-7           top9 study
============================  ==============  ==============
Setup (SS)                    -12.9 ps        -1.1 ps
Hold (SS)                     -20.4 ps        -29.4 ps
Hold (FF)                     -28.7 ps        +0.5 ps
Hold TNS (both corners)       -2,397.3 ps     -29.4 ps
============================  ==============  ==============

The only hold miss left is ``u_capture/fail_valid`` on the full-4 capture
view, which the new capture removes.

Top-8 (new RTL, l5 and c5 views)
--------------------------------

``make`` in ``build/`` rebuilt the top from synthesis on the new RTL and the
l5 and c5 views. Its first route stage was stopped after 1 h 20 min in the
incremental global route that followed the second hold repair (a debugger
showed it in the maze router), and the second hold repair's buffers are now
routed by a full global route. The partitions' ECO stamps were held with
``make -o`` for that run, while ``flow/eco.tcl`` carried the studies above;
it is back to the version that built them.

The second route stage, up to the time of this record::

  ROUTE: u_capture worst setup slack -13.3 ps into, 192.4 ps out of
  ROUTE: u_capture clock pin 24.4 ps later, setup slack 8.3 ps into, 168.0 ps out of
  ROUTE: u_lane2 worst setup slack 43.3 ps into, 296.5 ps out of
  ROUTE: u_lane3 worst setup slack 65.6 ps into, 192.4 ps out of
  [INFO RSZ-0046] Found 1832 endpoints with hold violations.
      final |       0 |    2585 |            0 |    +0.4% |  10.003 |   0.000 | u_lane0/bc_word[532]

The capture's pin needed one clock-pin buffer (24 ps; three on top-7, 87 ps)
and the lanes none, and the first hold repair met its 10 ps margin on every
endpoint, ``fail_valid`` included.

==============================  ==============  ==============
Global route                    top-7           top-8
==============================  ==============  ==============
Setup (SS), before repair       -188.2 ps       -48.9 ps
Hold (FF), before repair        -64.4 ps        -82.7 ps
Setup (SS), after the full GR   -12.9 ps        -10.3 ps
Hold (FF), after the full GR    -28.7 ps        -49.7 ps
Hold TNS, after the full GR     -2,397.3 ps     -939.3 ps
==============================  ==============  ==============

The full global route after the repair again moved hold, by up to 60 ps at
the fast corner. The second hold repair then ran, and the full global route
after it was still in its maze routing at 12:13, 22 min after the repair
began; its figures, the detailed route and the sign-off are not in this
record.

What was not done in this pass
------------------------------

- The top is not signed off: top-8's route stage was still running when
  this record was written, and its detailed routing, final stage and
  sign-off had not run. Top-7 (old RTL) stays the top's last sign-off, and
  ``signoff/pending`` keeps its figures.
- The capture is not signed off at PASS: c5 misses slew on 5 pins and port
  skew by 1.9 ps (both pending-listed).
- The power-grid change and the second hold repair have been judged through
  global routing only (top9 study); whether the stacks one cut wide clear
  the router's M3 shorts is known only after top-8's detailed routing.
- Flat timing, the scan shift simulation and the gate-level checks were not
  rerun on l5 and c5 beyond the sign-off runs' own gate-level simulation.
- ``make signoff`` was not run from a clean checkout.
- The port skew and clock slew at TT of the top (tree study of the Fourth
  pass) and the lane's utilization are unchanged.

Next steps that these runs point to
-----------------------------------

1. Read top-8 after detailed routing and sign it off (router markers with
   the one-cut stacks; hold after the second repair; slew on routed wires).
2. The capture's port register ``u_input.head_last_reg``: its clock sits
   52 ps ahead of the mean in the route stage's tree, which the ECO does not
   move; a delay on its leaf or a tree change is needed. Its slew misses want
   a repair on the ECO's own routed wires.
3. Then the top again on the capture's new views, with its ECO repairing
   slew and hold on routed parasitics.

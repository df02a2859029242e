Fourth pass
===========

This pass moved the top's last repair from after the tree to after global
routing, where the clock wires are drawn. The top was rebuilt with ``make`` in
``build/`` at 8 threads from the top-6 tree (the tree stage is unchanged) on
the partitions' full-4 views. The partitions are unchanged. Figures are at the
slow corner for setup and the fast corner for hold unless stated.

Repair after global routing (top-7)
-----------------------------------

The route stage of the top now does four things between the global route and
the detailed route, in one session with both corners loaded and the AXI
clocks' paths left out:

- It reads the constraints only after the global route, so that the port
  budgets' reference register (the one nearest the mean clock arrival) is
  chosen on drawn clock wires and not on wireless clock nets.
- It repairs slew and capacitance against 70% and 80% of their limits, since
  the global route's estimate had top-6's long nets into the lanes under the
  320 ps limit where sign-off found them up to 471 ps.
- It delays a partition's clock pin with BUFx4 buffers, one at a time, while
  the pin's worst input setup slack is negative and below that of its outputs
  (``flow/clock_pins.tcl``, which the ECO uses too).
- It repairs setup and then hold, with the hold buffers capped at 10% of the
  cells, and routes globally again in full. (The incremental global route
  found no routes after the clock-pin buffers.)

::

  ROUTE: u_capture worst setup slack -67.1 ps into, 235.4 ps out of
  ROUTE: u_capture clock pin 25.3 ps later, setup slack 9.5 ps into, 148.1 ps out of
  ROUTE: u_lane2 worst setup slack -60.0 ps into, 269.8 ps out of
  ROUTE: u_lane3 worst setup slack -56.0 ps into, 203.9 ps out of
  [INFO RSZ-0046] Found 2147 endpoints with hold violations.
      final |       0 |     135 |            0 |    +0.4% | -27.057 | -27.057 | u_capture/fail_valid

The capture's clock pin came 87 ps later at the slow corner (three buffers),
lane 2's 86 ps and lane 3's 74 ps. Note that the hold line's buffer count is
not the number of cells put in: the component count of the detailed router
rose from 40,276 (top-6) to 45,493.

==============================  ==============  ==============
Global route (flow session)     top-6           top-7
==============================  ==============  ==============
Setup (SS)                      -62.6 ps        -12.9 ps
Hold (FF)                       not read        -28.7 ps
Setup TNS                       -62.6 ps        -24.4 ps
Hold TNS (both corners)         -33.1 ps (SS)   -2,397.3 ps
==============================  ==============  ==============

The fail link's window at the capture
-------------------------------------

The repair stopped at ``u_capture/fail_valid``, whose hold it cannot meet
without breaking its setup. On the routed top-6 (its route-stage database and
parasitics, in a flow session) the pin reads::

  corner  hold slack  setup slack
  SS      +54.5 ps    -48.1 ps
  FF      +35.5 ps    +169.5 ps

At the slow corner the two slacks add up to 6.4 ps, and moving the capture's
clock pin shifts one against the other, so no clock placement at the top meets
both by more than about 3 ps. The pin's setup arc in the capture's slow view is
199 ps (a clock gate's enable, whose clock is taken about 200 ps ahead of the
capture's mean) and its hold arc 128 ps, and the top's 5% OCV acts on the
clock paths that the reference register and the capture's pin do not share
(0.50 ns to the reference register in top-6's sign-off path). At the
capture's own sign-off the same pin keeps 6.9 ps of setup against its 450 ps
budget, and a timing session on the capture's final database and fast-corner
parasitics gives it 56.2 ps of hold. The capture's fail-link budget must count
the top's OCV too (next steps).

A tree study (not in the flow)
------------------------------

A study on copies of the top-6 databases, outside the flow, read the two clock
misses of top-6 (port skew 0.095 ns, clock slew at TT 101 ps):

- The late port registers (``axi_in_reset_reg`` and ``die_out_seen_reg``) hang
  below whole branches of the register tree that sit about 55 ps late even on
  the placement estimate, behind long-wire buffers that the tree builder put
  over a partition and the legalizer moved up to 60 um into a channel, where
  the channel repeaters no longer saw them. The early ones (the loader's
  handshake registers, ``cand_ready_reg``, two ``u_regs`` flags) sit below
  branches 50 to 64 ps early.
- All 70 clock pins over 60 ps at TT lie on 11 leaf nets, each spanning more
  than 60 um (every leaf net under 60 um routed at 43 ps or less). Nine of
  them are on the small trees below three clock gates, which the builder does
  not cluster.

A patch to the tree stage (legalize before the channel repeaters, split leaf
nets over 50 um into runs of at most 40 um with a copy of the leaf buffer for
each, and move late port-register branches onto earlier tree nets and delay
early leaves) met both checks through global routing: port skew -11.1/+46.4 ps
at SS, worst register clock slew 47.2 ps at TT. But its levelling also moved
registers that are not on port paths, and setup came out at -54.4 ps on
``cand_last_seen_reg`` to ``u_regs.sets_in``, so it was not taken into the
flow.

Top-7 sign-off before its ECO
-----------------------------

The route stage's database was taken through the final stage in a folder of
its own, with the ECO passing it through, and signed off with ``signoff run
signoff/rse_top.toml -D layout=FOLDER --out build/signoff/rse_top_7pt
--record``::

  SIGNOFF OPEN rse_top (not signed off): 24 passed; open: routing, lvs, slack, clocks, electrical

``make`` in ``build/`` then gave the same final DEF, netlist and hand-off
constraints as that folder (identical files); the two GDS files were not
compared beyond their checksums, which differ.

==============================  ====================  ====================
Figure                          top-6, before ECO     top-7, before ECO
==============================  ====================  ====================
Setup (SS)                      -48.0 ps, 3 ends      -12.4 ps, 1 end
Hold (SS)                       not read              -40.9 ps, 1 end
Hold (FF)                       -58.6 ps, 670 ends    -37.3 ps, 582 ends
Hold in shift (SS)              not read              -68.2 ps, 9 ends
Slew misses (SS)                272 pins, 471 ps      18 pins, 511 ps
Capacitance misses (SS)         10 pins, 27.7 fF      none
Port skew (SS)                  0.095 ns, 7 regs      0.100 ns, 7 regs
Clock slew (TT)                 101 ps, 70 pins       92.3 ps, 67 pins
Router markers                  5                     71 (57 shorts)
LVS                             2 shorts              2 shorts
IR drop                         1.47%                 1.47%
Cells (placed)                  33,695                38,912
Cell area                       4,747 um2             5,157 um2
Detailed routing                2 h 18 min, 35.1 GB   1 h 34 min, 16.4 GB
==============================  ====================  ====================

Setup now misses on one clock gate's enable in the loader, and the only hold
miss at the slow corner is the fail link's ``fail_valid`` above. At the fast
corner 582 endpoints still miss hold after detailed routing, the worst a
scan path into the reset block's history register. The slew misses left are
the scan_out nets from the east lane to their port buffers on the east edge
(110 um, up to 511 ps), which the repair after global routing did not see.
The new cells went mostly into the channel east of the capture, where the
router left 56 M3 shorts against the supply vias under the M7 straps. LVS
reads two shorts at the markers, one of which joins VDD to VSS.

Marker reroute in the ECO (top-7)
---------------------------------

The ECO stage can now draw the route stage's markers again (``make
TOP_ECO=markers``): the nets named in each marker, and those of every cell
within 2 um of one, lose their wires and are routed again. On top-7 that was
56 nets from the 71 markers and 3,726 nets in all. Detailed routing went from
7,756 violations after its first iteration down to 68 at the thirteenth and
64 halfway through the fourteenth, 1 h 35 min in, and was stopped there,
since it would not have ended far below the 71 it started from. The top's ECO
therefore still passes the routed database through by default, and ``make``
builds the top-7 layout that was signed off.

Own checks on top-7
-------------------

- Scan shift (``scripts/scan_shift.py rse_top`` on the top-7 final netlist
  before its ECO, with the full-4 partitions): 48 of 48 chains pass, 702 shift
  cycles.
- Targets (``scripts/check_targets.py`` on the same database): no miss, SLVT
  3.2% of 38,912 cells, utilization 81.3%.
- Flat timing (``scripts/flat_timing.py`` on the top-7 sign-off run before
  its ECO and the full-4 partition runs): 1 of 8 sessions passes, as before.

=================  ==========  =========  ====================================
Session            Setup       Hold       Across the levels
=================  ==========  =========  ====================================
top func slow      -29.8 ps    -119.7 ps  setup -29.8 ps, hold -119.7 ps
top func fast      +193.2 ps   -38.1 ps   setup +206.1 ps, hold -38.1 ps
top shift slow     +892.3 ps   -78.4 ps   setup +3,520.5 ps, hold -70.7 ps
top shift fast     +948.9 ps   -54.7 ps   setup +4,301.1 ps, hold -38.1 ps
lane func slow     +17.3 ps    +10.9 ps   SRAM margin 199.2 ps
capture func slow  -3.0 ps     +21.3 ps   SRAM margin 80.1 ps
=================  ==========  =========  ====================================

The flat run reads the fail link's hold much worse than the capture's view
does: -119.7 ps from ``fail_valid`` to ``u_capture/u_input.receive_parity_reg``
at the slow corner, where sign-off with the view gives -40.9 ps on the same
pin. The flat setup miss (-29.8 ps) is an MBIST select into the capture, which
the view meets.

What was not done in this pass
------------------------------

- The top is not signed off, and its ECO does not clear the router's
  markers (see the marker reroute above).
- ``make signoff`` was not run from a clean checkout.
- The tree study's patch was not taken into the flow, so the port skew and
  the clock slew at the typical corner still miss.
- Flat timing, the scan shift and the target checks were run on top-7 before
  its ECO only; the gate-level simulation is the sign-off run's own.
- The lane's utilization miss (57.2% against 54% +-3) and the top's taps
  under the capture's south keep-out are unchanged.

Next steps that these runs point to
-----------------------------------

- Widen the fail link's window at the capture: its fail-link budget must hold
  the top's OCV on the clock paths that the two levels do not share, and
  ``fail_valid`` should not reach a clock gate's enable through 173 ps of
  logic. This needs a capture rebuild, after which its clock pin at the top
  should need no delay buffers.
- Find why the capture's view and the flat run differ by about 80 ps on the
  fail link's hold, starting with the edge at the partition's clock pin behind
  the BUFx4 delay buffers, which the view was not written for.
- Keep the repair's new cells out of the channel east of the capture, or give
  them room there, so that detailed routing ends without shorts.
- Take the tree study's patch in with its levelling limited to leaves that
  clock only port registers, and with lane 3's clock-pin leaf split.
- Repair slew on the routed parasitics in the ECO (the scan_out nets at the
  east edge), and repair the shift mode's hold, which the route stage's
  session (functional constraints) does not see.

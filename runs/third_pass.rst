Third pass
==========

This pass took up the top's misses of top-5: the slew and hold misses that
came from detoured clock nets, the fail link's setup miss into the capture,
the slew at the lanes' tw_word pins, and the ECO that passed through. The top
was rebuilt with ``make`` in ``build/`` at 8 threads from its synthesized
netlist on the partitions' full-4 views (the earlier top-5 had used the lane's
full-3 views). The partitions are unchanged. Figures are at the slow corner
for setup and the fast corner for hold unless stated.

Clock nets around the partitions (top-6)
----------------------------------------

The detoured nets of top-5 were not a routing fault. The three worst, level-5
nets of the register tree, had their driver in one channel between
partitions and their leaf buffers in the next::

  clknet_5_2_0_clk_core_regs   driver (222.8, 79.8) um, 16 leaves at x 113 to 118 um
                               bounding box 137.7 um, routed 263.0 um

The lane between them stands the full height of the core, and above it only
M7 (north to south) is free for signals, so the router took the net down the
channel, along the south channel and up again: close to the shortest route.
The tree builder had estimated the straight line across the lane. The tree
stage now finds, for every clock net, the sinks in another vertical channel
whose path by the south or north channel is over 25 um longer than the
straight line, and gives each such group a chain of BUFx12f repeaters along
that path (one at the driver's end of the horizontal channel, then one every
120 um at most). On the rebuilt top this found 6 groups on 5 nets and added 12
repeaters. After detailed routing no net of the register tree is longer than
its bounding box by more than 29 um; the longest excesses left are the clock
ports' nets into the wrapper (about 98 um each), which sit above the root and
add the same latency to every register.

==============================  ==============  ==============
Figure                          top-5           top-6
==============================  ==============  ==============
Hold after the tree (SS est.)   -6.6 ps         +12.8 ps
Setup after the tree (est.)     +6.5 ps         -49.5 ps
Setup, routed (flow, SS)        -22.1 ps        -56.6 ps
Hold, routed (flow, SS)         -70.5 ps        -23.5 ps
Router markers                  5               5
Detailed routing                1 h 40 min      2 h 18 min, 35.1 GB
==============================  ==============  ==============

The setup miss after the tree and after routing is the fail link's
``fail_valid`` into the capture's view, whose setup arc is 199 ps, against
the port budget that counts from the top's mean clock arrival: the capture's
clock pin was balanced 15 ps ahead of its target, which is itself set from
the largest insertion in the capture's view, so the capture's registers run
ahead of the top's.

Top ECO (top-6)
---------------

The ECO stage had passed the top through since top-5, whose hold repair put
5,128 buffers over every channel. It now works on the top too, in one
session with both corners loaded and the AXI clocks' paths left out (the
timer mixes the corners in the divided clock's latency there; sign-off reads
them one corner at a time):

- a partition whose worst setup slack on its inputs is negative, and below
  that on its outputs, gets BUFx4 delay buffers in front of its clock pin,
  one at a time, while that levels the two;
- ``repair_design`` with 5% margins, then ``repair_timing`` for setup, then
  for hold with a 10 ps margin, capped at 3% of the cells;
- the cells around each changed cell are held, and the wires of every net on
  a changed cell or within 1 um of one are redrawn.

On top-6 the ECO read::

  ECO: worst setup -56.6 ps, worst hold -58.6 ps without the AXI clocks
  ECO: u_capture worst setup slack -56.6 ps into, 244.4 ps out of
  ECO: u_capture clock pin 37.5 ps later, setup slack -23.9 ps into, 207.0 ps out of
  ECO: u_capture clock pin 25.6 ps later, setup slack -1.1 ps into, 181.4 ps out of
  ECO: u_capture clock pin 25.3 ps later, setup slack 21.5 ps into, 156.0 ps out of
  [INFO RSZ-0038] Inserted 171 buffers in 140 nets.
  [INFO RSZ-0046] Found 1603 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1215 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.
  ECO: 12514 nets rerouted

Detailed routing of the ECO then ran for 1 h 30 min at 8 threads::

  iteration   0      1      2      3      4      5      6
  markers     14949  1937   1427   306    119    75     61

and was stopped in its eighth iteration, since its result could not be signed
off within this pass and it had not met hold. The stage is kept and runs with
``make TOP_ECO=1``; without it the top's ECO passes the routed database
through, so that ``make`` builds the layout that was signed off (below).

The capture's clock pin rule was a poor trade. Before the ECO, 2,138
endpoints missed hold at the fast corner on the routed parasitics (our own
session with the fast corner alone and the AXI paths left out), 512 of them
the ``fail_data`` inputs into the capture at up to -30 ps. Moving the
capture's clock 88 ps later to meet ``fail_valid``'s setup made each of those
88 ps worse, and the hold repair, which takes the worst first, spent its cap
there. The largest groups of hold misses on the routed top were:

=======  ========  ==================================================
Misses   Worst     From, to
=======  ========  ==================================================
512      -30.1 ps  ``fail_data`` inputs, capture
240      -30.6 ps  ``cand_data`` inputs, loader skid registers
190      -14.9 ps  broadcast registers, lane 3
170      -36.5 ps  loader high-data to side-data registers
128      -11.0 ps  tw_word registers, lane 3
122      -19.0 ps  capture, broadcast registers
64       -58.6 ps  repairable-table registers, read-data registers
=======  ========  ==================================================

The top's hold is repaired after the tree on the placement's estimate and not
again until the ECO. A study on the same tree (global route as in the route
stage, both corners, the AXI paths left out) found 1,049 endpoints missing
hold on the global route's parasitics and met them all with 516 buffers,
before detailed routing, where a buffer costs no rerouting.

Top-6 sign-off before its ECO
-----------------------------

To know what the tree change alone did, the routed database was also taken
through the final stage without the ECO (in a folder of its own) and signed
off with ``signoff run signoff/rse_top.toml -D layout=FOLDER --out
build/signoff/rse_top_6noeco``::

  SIGNOFF FAIL rse_top (not signed off): 24 passed; failed: lvs, record; open: routing, slack, clocks, electrical

==============================  ====================  ====================
Figure                          top-5, before ECO     top-6, before ECO
==============================  ====================  ====================
Setup (SS)                      -55.7 ps, 23 ends     -48.0 ps, 3 ends
Hold (FF)                       -108.7 ps, 966 ends   -58.6 ps, 670 ends
Slew misses (SS)                339 pins, 470 ps      272 pins, 471 ps
Worst slew pins                 clock leaf inputs     lane 1 tw_thru_in
Capacitance misses (SS)         9 pins, 27.9 fF       10 pins, 27.7 fF
Port skew (SS)                  0.115 ns, 7 regs      0.095 ns, 7 regs
Clock slew (TT)                 108 ps, 62 pins       101 ps, 70 pins
Router markers                  2 (M3 spacing)        5: 2 shorts, 1 M3
LVS                             clean                 2 shorts (markers)
IR drop                         1.47%                 1.47%
Cells                           34,150                33,695
==============================  ====================  ====================

The clock leaf buffers no longer miss slew: every slew miss left is on data
nets, most of them the lanes' tw_word and tw_thru_in inputs, each driven by
an INVx1 about 100 um away up the channel, which the repair after global
routing did not see (the global route's parasitics gave them under the
limit). The worst hold is now a path inside the top, from the repairable
table to the read-data registers. Port skew is 0.095 ns at
``axi_in_reset_reg``, and the clock slew at the typical corner 101 ps at the
loader's high-data registers. The two shorts are router markers left at the
end of detailed routing (5 markers), which the sign-off's LVS reads as shorts.
The record check fails only because the recorded hold figure is top-5's.

The same layout, built with ``make`` in ``build/`` (the top's ECO passing
through), was then signed off with ``signoff run signoff/rse_top.toml --out
build/signoff/rse_top --record``, with the two shorts listed as pending,
and gave the same figures::

  SIGNOFF OPEN rse_top (not signed off): 24 passed; open: routing, lvs, slack, clocks, electrical

Own checks on top-6
-------------------

- Scan shift (``scripts/scan_shift.py rse_top`` on the top-6 final netlist
  before its ECO, with the full-4 partitions): 48 of 48 chains pass, 702 shift
  cycles.
- Flat timing (``scripts/flat_timing.py`` on the top-6 sign-off run before its
  ECO and the full-4 partition runs): 1 of 8 sessions passes, as before.

=================  ==========  ========  ===================================
Session            Setup       Hold      Across the levels
=================  ==========  ========  ===================================
top func slow      -79.2 ps    -23.5 ps  setup -79.2 ps, hold +7.4 ps
top func fast      +177.0 ps   -58.6 ps  setup +177.0 ps, hold -30.1 ps
top shift slow     +905.7 ps   -73.2 ps  setup +3,561.9 ps, hold +3.4 ps
top shift fast     +954.7 ps   -58.6 ps  setup +4,348.2 ps, hold -30.1 ps
lane func slow     +17.3 ps    +10.9 ps  SRAM margin 199.2 ps
capture func slow  -3.0 ps     +21.3 ps  SRAM margin 80.1 ps
=================  ==========  ========  ===================================

The mbist sessions read the same as func.

What was not done in this pass
------------------------------

- The top's ECO was not finished, and the top is not signed off.
- ``make signoff`` was not run from a clean checkout.
- Flat timing, the scan shift and the target checks were run on top-6 before
  its ECO only; the gate-level simulation is the sign-off run's own.
- The lane's utilization miss (57.2% against 54% +-3) and the top's taps
  under the capture's south keep-out are unchanged.

Next steps that these runs point to
-----------------------------------

- Repair the top's hold on the global route's parasitics, in a session with
  both corners and the AXI paths left out, as the study above did (516
  buffers for 1,049 endpoints before any wire is drawn).
- Set each partition's clock pin from the mean insertion of its view rather
  than the largest, without the 15 to 30 ps early bias of the delay loop, so
  that the fail link's setup into the capture is met at the tree stage and its
  hold is repaired there, not by moving the clock in the ECO.
- Size the INVx1 drivers of the lanes' tw_word and tw_thru_in inputs in the
  repair after global routing (a tighter slew target on partition inputs).
- Read the five router markers at the end of detailed routing (two of them
  shorts that LVS reports) and the port skew at ``axi_in_reset_reg``.

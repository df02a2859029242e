Ninth pass
==========

This pass changed the ECO rounds and the top's clock and last ECO, and built
the top again from its tree stage on the same l5 and c7 views (top-14). No
RTL changed. Figures are at the slow corner for setup and the fast corner for
hold unless stated.

Changes to the flow
-------------------

- ``flow/eco_common.tcl`` holds two procedures that both ECO rounds on a
  routed database now use:

  - ``release_resized_overlaps``: a locked cell whose master the repair
    changed and which now overlaps a neighbour in its row (or runs past the
    row's end) is placed again before the legalizer runs. On top-13 the
    timing ECO widened three locked inverters that stood flush against hold
    buffers, and ``check_placement`` failed.
  - ``detailed_route_retry``: on DRT-1231 (a pin without an access point)
    the wires of the nets of that pin's cell and of the cells within 2 um of
    it, partitions and macros aside, are taken off and drawn again, at most
    five times. The timing ECO's earlier fallback took the wires off every
    net and ended at 619 markers on top-13.

- ``flow/eco_swap.tcl`` reads the last ECO's parasitics (``eco_top.spef``)
  at the top; top-13p's swap round read the route stage's.
- ``flow/hold.tcl`` gives ``flow/port_clock.tcl`` the AXI ports too (all but
  ``s_axi_aclk``, whose register divides the clock), so that the clk
  registers on their paths, ``axi_in_reset_reg`` among them, count in the
  mean and are rebalanced.
- ``flow/eco_top.tcl`` also repairs hold on clk's paths at the fast corner,
  where before it took the AXI clocks' paths alone. Its slow session lists
  the endpoints within 80 ps of their setup limit, and the fast session
  leaves those out of the repair, since it cannot see setup at the slow
  corner. scan_clk's checks stay with the timing ECO. In a side folder, on
  top-13p's last database, the slow session listed 367 such endpoints and
  the fast session found all 367 again.

The lane's and the capture's ECO and swap stages ran again with these
changes (their stamps include the scripts) and gave byte-identical databases,
so nothing after them ran.

Both partitions from a clean checkout
-------------------------------------

A fresh clone of 18dfcbd, with its own build folder, ran ``make
handoff-rse_lane`` and then ``make handoff-rse_capture`` (on 7 cores of their
own, at the flow's thread counts: 4 for the lane, 8 for the capture). Every
database from the netlist to ``9_final.odb`` equals the one in the working
build folder (l5, c7) byte for byte, and each GDS equals it in every record
but the dates of its library and structures (a record-by-record comparison).
The lane took 50 min, the capture 73 min. The top was not built so.

Top-14 (``make``, l5 and c7 views)
----------------------------------

The floorplan, grid, placement and scan stages matched top-13; the tree stage
onward ran.

- Port clock: 577 port registers on the register tree (top-13: 576; the AXI
  ports add ``axi_in_reset_reg``), mean arrival 1,071.3 ps on the placement
  estimate. Three groups were fed again, as on top-13; the third, on
  ``net4018``, now has three leaf buffers, ``axi_in_reset_reg``'s among them,
  and was fed from ``clknet_1_0_2_clk_core_regs`` by 4 repeaters, 25.4 ps
  ahead of the mean on the estimate.
- Hold sessions: 14,692 hold buffers, then 136 on the AXI paths; the setup
  session resized 13 cells.
- Route stage: 244 hold buffers; after the second global route setup
  -10.6 ps, fast hold -17.5 ps. Detailed routing: 10 iterations (32 markers
  for three of them), 1 h 24 min at 8 threads, 22.0 GB (peak 24.3 GB), no
  marker. On the extracted parasitics, with both corners loaded and the AXI
  clocks left out: setup -37.4 ps (TNS -200.6 ps), fast hold -21.4 ps (TNS
  -2,472 ps).

.. image:: pictures/rse_top_14_route.png
   :alt: Top-14 after the route stage, no router marker

The timing ECO (``TOP_ECO=1``) brought setup to +5.2 ps on its estimate (13
cells resized), put in 4 slew buffers and 1,383 hold buffers (its cap,
RSZ-0060, with RSZ-0064: its own worst at the end -30.6 ps at
``u_lane3/rr_addr[3]``), and took the wires off 2,806 nets. No cell was
released for an overlap. Detailed routing came down slowly: 12,681, 3,313,
2,486, 1,800, 1,675 and 1,593 markers after its first six iterations (52 min),
spread over M2 to M7. It was stopped there as not converging (top-12e's ECO,
from a different route, had routed 2,796 nets clean in 35 min). The cause was
not looked into.

``make TOP_ECO=0 handoff-rse_top`` then ran from the same routed database,
with the timing ECO passing through:

- Last ECO, slow session: 12 pins over the slew limit (as on top-13p), 413
  endpoints within 80 ps of their setup limit.
- Fast session: hold -39.4 ps (TNS -2,929 ps) at the worst,
  ``u_regs.read_select[10]_reg/D``; 8 slew buffers; 461 hold buffers (its cap
  of 1%, RSZ-0060); 920 nets rerouted. Detailed routing: 1,026, 345, 315 and
  3 markers after its first four iterations, then 1 through its last seven
  (11 iterations, 30 min); 107 taps. On its extraction at the fast corner:
  hold -4.1 ps (TNS -264.8 ps), setup +215.8 ps.
- Swap round (now on ``eco_top.spef``): 13 swaps for setup (21 endpoints
  short, -37.5 ps), 2 for hold; slow setup +7.7 ps, slow hold +16.8 ps, fast
  hold -4.1 ps.

Sign-off (``build/signoff/rse_top_14``, 22 min)::

  SIGNOFF OPEN rse_top (not signed off): 26 passed; open: routing, slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

  hold/func/FF -0.004052 ns (at least 0), lane_tw_word[472]_reg/QN to u_lane3/tw_word[61]; 149 of 14747 endpoints miss, by 0.2643 ns in all
  port_skew/func/SS/clk 0.060491 ns (at most 0.05), u_readout.read_pointer[0]_reg/CLK at 1.024, mean 1.085; 18 of 573 port registers over
  rules/Metal_Spacing/M4 1 in .../routing/violations.txt: inst:u_lane1 and slewbuf_6_net at 220.998 42.636 um

- Hold: the same 149 endpoints miss at FF in every mode (mbist, shift), by
  4.1 ps at the worst; TT hold now passes (+3.5 ps), SS +16.8 ps. The last
  ECO's own figure after its reroute, -4.1 ps and TNS -264.8 ps, equals
  sign-off's (-4.05 ps, -264.3 ps): the cap stopped the repair, not the view.
- Port skew: met at TT (0.048 ns) and FF (0.041 ns), 0.060 ns at SS, where
  ``u_readout.read_pointer[0]_reg`` and 17 more come early, not late. The
  group fed from ``clknet_1_0_2_clk_core_regs`` came 25 ps ahead of the mean
  on the estimate and about 60 ps on the routed wires. ``axi_in_reset_reg``
  is no longer the latest.
- Routing: one M4 spacing marker at the west edge of ``u_lane1``, on the net
  of a slew buffer that the last ECO put in; it is the router's one marker
  left.
- Passed: setup +7.5 ps (``cand_data[152]`` to ``u_loader.head_beat[152]_reg``),
  slew (308.3 ps at the worst), TT clock slew (59.9 ps against 60), IR drop
  1.47% (VSS), DRC, LVS, the levels, power and every other check.

``scripts/check_targets.py`` on the final database: 0 misses; 39,954 cells,
SLVT 3.07%, utilization 81.32%, the longest run without a tap 49.79 um.

.. image:: pictures/rse_top_14_final.png
   :alt: Top-14, final

Changes after top-14
--------------------

- ``flow/eco_top.tcl``: the hold buffers are capped at 3% of the cells, not
  1%; after detailed routing, the nets of each marker left and the signal
  nets of the cells within 2 um of it (partitions aside, the clock tree's
  wires kept) lose their wires and are drawn again, at most twice.
- ``flow/eco_swap.tcl``: the port-skew part runs at the top too. The top's
  port registers are the flip-flops clocked by clk on the ports' paths, found
  through combinational cells (``port_clock::registers``); arrivals are read
  with ``test_mode`` held at 0, since the test clock reaches the same pins
  and a pin's arrival is the latest of every clock's (without it the mean
  read 2.7 ns). This session reads ``u_readout.read_pointer[0]_reg`` 45 ps
  ahead where sign-off reads 61, so the top's limit is 30 ps (40 ps at a
  partition). A swap that leaves a setup miss at the slow corner is taken
  back; a register below a buffer already swapped is not swapped for again;
  the late-register test allows what was late before the swap. On top-14's
  last ECO database in a side folder it slowed 7 clock buffers to RVT (five
  leaf buffers, ``clkbuf_5_27_0_clk_core_regs`` and the leaf above
  ``axi_in_reset_reg``); the registers 44 to 45 ps ahead came to 22 to 35 ps,
  and setup stayed at +7.7 ps. Three swaps of ``clkbuf_5_26_0_clk_core_regs``
  were taken back, so the ``u_queue`` registers below it stayed 35 ps ahead
  in this session's timer.

The lane's and the capture's swap stages ran again with this script and gave
the same databases (the capture's one port-skew swap, as in c7).

Own checks on top-14
--------------------

- ``scripts/check_targets.py``: 0 misses (above).
- The scan shift simulation of the top-14 netlist passed through all 48
  chains (703 shift cycles, SCAN PASS).
- Flat timing (``scripts/flat_timing.py`` on l5, c7 and top-14, ``--jobs 3``):
  5 of 8 sessions pass. Every slow-corner session passes (func setup
  +9.1 ps, +25.1 ps on paths between the levels; hold +3.4 ps). At the fast
  corner hold is -43.9 ps in func and mbist (TNS -5,696.7 ps; between the
  levels -16.3 ps, ``u_capture/bcw_word[54]_reg`` to ``lane_bc_word[590]_reg``)
  and -44.2 ps in shift. The lane and the capture alone pass; the SRAM margin
  is 130.5 ps. Flat hold is worse than the top's own sign-off (-4.1 ps),
  which reads the partitions through their timing views.
- Not run: the four-state simulation.

CI
--

``.ci/run`` passed in a clean clone with an empty HOME on 18dfcbd (746 s) and
on 14a09a2 (751 s), which holds the swap round's change. The later commit
changes only the cap in ``flow/eco_top.tcl``, a top stage that CI does not
run.

Top-15: the last ECO at 3%
--------------------------

``make TOP_ECO=0 handoff-rse_top`` ran the last ECO again with the changes
above, on top-14's routed database. The slow session gave the same lists (12
slew pins, 413 endpoints near their setup limit). The fast session found hold
at -39.4 ps as before and met it: 954 hold buffers, no cap reached, its own
worst +5.0 ps at the end; 8 slew buffers; 1,895 nets rerouted. Detailed
routing came down from 8,020 to 2,100, 1,665, 1,107, 1,067 and 1,045 markers
in its first six iterations (43 min), spread over M2 to M7 (shorts on M3,
end-of-line keep-outs on M4 and M5), and in the sixth the router used 1.5 of
its 8 threads, so the markers sat in a few regions. It was stopped there as
not converging, before the marker redraw and the swap round. Where the
buffers and the markers stood was not looked into; a second, smaller hold
round on top of a routed last ECO was not tried.

The cap went back to 1% (commit 41c75b7), with which top-14's last ECO routed
to one marker. With the marker redraw and the swap round's port-skew part,
the next ``make`` (top-16) runs the last ECO as on top-14 and then those two.
Top-16 (``make TOP_ECO=0 handoff-rse_top``, started at the cap of 1%)
replayed top-14's last ECO exactly: the same lists, 920 nets rerouted, and
the same marker counts (1,026, 345, 315, 3, then 1 to the end). The marker
redraw then took the wires off 52 nets around the one marker; the router
went from 271 markers after its first iteration to 58, 20, 19, 19, 2, 2 and
then 1 to the end of its 14 iterations, so the first round ended where it
began, and the second round had started when this record was written.
Neither its end, nor the swap round's port-skew part on it, nor its
sign-off are in this record. A redraw of the nets around the marker does not
clear it; the slew buffer's place and its path along the lane's edge are
the next thing to look at.

State of the build folder
-------------------------

``build/`` holds l5 and c7 as before, and the top through its route stage,
with top-16's last ECO running on it (the stages after it still hold
top-14's databases until top-16 reaches them). The sign-off folder of top-14
is ``build/signoff/rse_top_14``, its flat timing ``build/flat_timing_top14``.

Next steps
----------

- The top's hold at FF: 149 endpoints by up to 4.1 ps after a 1% last ECO.
  Find where the hold buffers of a larger repair crowd the router (the lane
  pins' edges, by the worst endpoints), and either spread them or repair in
  two rounds, each routed before the next.
- Port skew at SS: check top-16's swap round against sign-off.
- The timing ECO's own detailed routing (``TOP_ECO=1``) did not converge on
  top-14; the top is built with ``TOP_ECO=0`` until it does.
- Not run this pass: ``make signoff`` from a clean checkout for the top, the
  four-state simulation, and the DRT-1231 cause on
  ``lane_tw_thru_in[330]_reg/SI``.

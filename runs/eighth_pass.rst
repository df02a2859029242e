Eighth pass
===========

This pass changed the top's flow only: the port registers' clock after the
tree, a last ECO stage with one corner loaded in each session, and taps in
the rows under the capture's keep-out. ``make`` then built the top again on
the same l5 and c7 views (top-13). No RTL changed, and the partitions'
databases are as in the seventh pass (see the end). Figures are at the slow
corner for setup and the fast corner for hold unless stated.

Port registers' clock at the top
--------------------------------

Sign-off holds the registers on the top's port paths within 50 ps of their
mean clock arrival (5% of the period). On top-12 the west channel's reset and
link registers came 104 ps after the mean: their leaf buffers hung below
``clkbuf_5_2_0_clk_core_regs`` in the channel west of the capture, through a
detour along the north channel and four wire repeaters, the last of them
driving about 200 um of wire around lane 0.

``flow/port_clock.tcl``, run in the top's first hold session right after the
long clock wires are split, finds the registers on the paths of the link,
result and reset ports (576 on the register tree; sign-off counts 573) and
their mean arrival at the slow corner. Each leaf buffer whose port registers
come more than 20 ps after the mean is fed again from an earlier net of the
same tree, through a chain of BUFx16f repeaters every 80 um along the
channels (through the south or north channel where a partition stands in
between). Every net above the leaf is tried, from the nearest up, on the
placement estimate; the one that brings the registers nearest the mean
stays, and buffers left driving nothing are removed. Above a clock gate the
gate's clock pin moves instead, so that it keeps its registers. On the
top-12 tree, by hand in a side folder and then in the ``make`` run (the same
tree, the same lines)::

  Port clock: 576 port registers on the register tree, mean arrival 1071.2 ps
  Port clock: 2 leaf buffers on clknet_leaf_18__12601_, 8 port registers up to 26.2 ps late
  Port clock:   fed from clknet_0__12601_ by 1 repeaters: -15.7 ps from the mean
  Port clock: 8 leaf buffers on clknet_0__12603_, 64 port registers up to 60.2 ps late
  Port clock:   fed from delaynet_41_clk by 1 repeaters: -0.3 ps from the mean
  Port clock: 2 leaf buffers on net4018, 2 port registers up to 79.1 ps late
  Port clock:   clkbuf_leaf_18_clk_core_regs from clknet_2_0_0_clk_core_regs by 5 repeaters: 31.1 ps late
  Port clock:   fed from clknet_1_0_2_clk_core_regs by 4 repeaters: -26.9 ps from the mean

A second pass of the same procedure on the result (side folder only) found
no group more than 30 ps late. These are placement estimates; the routed
figure is sign-off's, below.

The last ECO at the top
-----------------------

``flow/eco_top.tcl`` is a stage of the top's own between the timing ECO
(``8_eco_repair.odb``) and the swap round, which now reads its output
(``8_eco_top.odb``). It runs twice, each time with one corner loaded, as
sign-off reads them:

- with the slow corner it extracts the input database's parasitics and lists
  the load pins over their slew limit;
- with the fast corner it puts a BUFx12f halfway along the channel path from
  each such pin's driver to the pin, repairs hold on the AXI clocks' paths
  alone (the other clocks' hold checks are false in this session; the
  two-corner ECO before it leaves the AXI paths out because the timer then
  mixes the corners in the divided clocks' latency), reroutes the changed
  nets, and puts taps in the rows under the capture's keep-out.

On top-12e's ECO database, in a side folder at 4 threads, it listed 4 slew
pins at the slow corner (``output2324/A``, ``output2325/A``, ``output2334/A``,
``output2336/A``, the port buffers of scan outputs whose drivers stand west of
lane 3), put in 4 slew buffers and 29 hold buffers (35 endpoints), rerouted
65 nets, and detailed routing reached no marker in 4 iterations. At the fast
corner, AXI paths only: hold -31.3 ps (TNS -205.7 ps) before, +5.2 ps after;
setup +186.5 ps.

Taps under the capture
----------------------

The floorplan removes the taps inside the south channel's keep-out under the
capture, because the legalizer counts a cell under a blockage as off its row,
and nothing put them back. ``flow/eco_top.tcl`` now places them once every
placement is done, at the floorplan's pitch (49.9 um) counted on from the
last tap west of the keep-out, and then removes the keep-out so that the
legality check and the fill take those rows like any other.
``scripts/check_targets.py`` now holds every row to a tap at least every
49.9 um. It failed on top-12 (24 rows, up to 299.3 um without a tap) and
passes l5 and c7; on top-12e's ECO database with the new taps (107) it
passed.

Top-13 (``make``, l5 and c7 views)
----------------------------------

``make handoff`` found the partitions' stamps unchanged: the lane's and the
capture's first ECO rounds ran again (``flow/eco.tcl`` had changed) and gave
the same databases, so nothing after them ran. The floorplan, grid,
placement and scan stages of the top matched top-12, and the tree stage
onward ran.

- Tree: 789 clock buffers; the first hold session put in 14,691 hold buffers
  (top-12: 14,784), the AXI session 141; after the setup session, setup
  +5.2 ps and hold -22.9 ps at the slow corner, on the placement estimate.
- Route stage: the first hold repair put in 247 buffers (1,237 endpoints;
  top-12: 1,773). After its full global route (no overflow) setup -8.4 ps,
  fast hold -20.5 ps, hold TNS -1,104 ps. Detailed routing: 13 iterations,
  1 h 04 min at 8 threads, 18.7 GB, no marker. On the extracted parasitics:
  setup -56.3 ps (TNS -757.3 ps), fast hold -22.4 ps (TNS -1,924 ps); the
  worst setup paths end at ``u_readout.selected_word`` registers, as on top-12.

.. image:: pictures/rse_top_13_route.png
   :alt: Top-13 after the route stage, no router marker

The route stage's picture (``build/rse_top/reports/route.png``, scaled): the
four lanes and the capture in their strip, the top's cells in the channels
around them, and the pin groups on the south and north edges and at both
ends.

The timing ECO (``TOP_ECO=1``) then resized 11 cells to a faster threshold
voltage for setup (-56.3 to +5.0 ps on its estimate), put in 2 slew buffers
and 1,369 hold buffers (927 endpoints), and took the wires off 2,714 nets.
Detailed routing stopped in its third iteration (5,294 and 664 markers
before) with DRT-1231 on ``lane_tw_thru_in[330]_reg/SI``, a pin the repair had
not touched. The script's fallback took the wires off all 41,451 routed nets
and routed the top again in full: 16 iterations, 1 h 00 min, ending at 619
markers (18,288 after the first; spread over the channels, up to 78 in one
20 um square), and then ``check_placement`` failed on three hold buffers that
overlap inverters (``hold12481`` and ``_14218_``, ``hold12939`` and
``_14159_``, ``hold6115`` and ``_14149_``; DPL-0005, DPL-0011), so the stage
stopped without writing its database. Neither the full fallback nor the
overlaps had been seen on top-12e, whose ECO routed clean from the same
route-stage settings. The overlaps come from the slew repair: it resized four
inverters (``RSZ-0039``, 4 instances), ``_14218_``, ``_14159_`` and ``_14149_``
among them, from INVx1 to a wider cell while they were locked, and on the
route stage's database each stands flush against the hold buffer that later
overlapped it (``_14218_`` ends at x = 227.664 um, where ``hold12481`` begins).
The legalizer does not move a locked cell, so the wider inverters stayed on
their neighbours. The script should release a locked cell whose master the
repair changed before it legalizes; that change to ``flow/eco.tcl`` is not
made in this pass (it reruns the partitions' first rounds). The last ECO now handles DRT-1231 locally, by taking
the wires off the nets around the pin only; the timing ECO's own fallback is unchanged in this pass, because a
change to ``flow/eco.tcl`` reruns the partitions' first rounds.

Top-13p: the same route with the timing ECO passing through
-----------------------------------------------------------

``make TOP_ECO=0 handoff`` then ran from the same routed database (the
``TOP_ECO`` setting is an input of the ECO stage's stamp): the timing ECO
passed the route stage's database through, and the last ECO ran on it. Its
slow session listed 12 pins over the slew limit::

  ECO top: 12 pins over their slew limit at the slow corner: _14149_/Y _14159_/Y _14171_/Y _14218_/Y hold20669/A {u_lane1/tw_thru_in[105]} {u_lane1/tw_thru_in[36]} {u_lane1/tw_thru_in[83]} {u_lane1/tw_thru_in[95]} {u_lane1/tw_word[105]} {u_lane1/tw_word[36]} {u_lane1/tw_word[95]}

The four inverter outputs are drivers, not loads, and ``hold20669/A`` lies
31.7 um from its driver, so the stage left those five to the swap round; the
seven lane 1 pins got seven buffers in the channel west of the capture (where
two pins share a net, the second buffer hangs below the first). The fast
session found the AXI clocks' paths at -35.0 ps of hold (26 endpoints) and
put in 50 hold buffers; 96 nets lost their wires. Detailed routing stood at
644 and 260 markers after its first two iterations and then stopped on
DRT-1231 at ``lane_tw_thru_in[330]_reg/SI``, the same pin as in the timing
ECO, a net that neither repair had touched. The stage's fallback stopped
too, because it looked the cell up without the escaped brackets that the
database keeps.

With that corrected, the stage ran again and gave the same repair. The
router stopped on the same pin in its third iteration, and the fallback took
the wires off the nets around it: 2,262 nets, because the partition
``u_lane2`` stands within 2 um of that flop and all of its nets were counted
(the cells around the pin alone have 157). Detailed routing then started
again at 17,197 markers after its first iteration, about as many as a full
route. The fallback now leaves partitions out (commit 7140c29); top-13p goes
on with the version before it, so its last ECO is not what the committed
script would do now.

Own checks
----------

- ``scripts/check_targets.py`` now checks the taps of every row: on l5 and c7
  the longest run without a tap is 49.8 um (pass); top-12 fails (24 rows, up
  to 299.3 um); top-12e's ECO database with the 107 taps of the last ECO
  stage passes.

CI
--

``.ci/run`` passed in a clean clone with an empty HOME on 1843420 (675 s),
which holds the Makefile and ``scripts/check_targets.py`` as they now stand.
The later commits change only ``flow/eco_top.tcl``, which CI does not run.

Top-13p: the end of the run and its sign-off
--------------------------------------------

Detailed routing after the fallback took 16 iterations and ended at 250
markers (17,197, 4,484 and 3,740 after its first three). On the last ECO's
extraction, at the fast corner, with the other clocks' hold left out: setup
+195.8 ps, AXI hold +6.1 ps. The taps went in (107). The swap round then
made 38 swaps (22 for setup, 12 for hold, 4 slew drivers to SLVT), slow setup
+5.7 ps, fast hold -18.9 ps; it read the route stage's parasitics, since it
looks for ``eco.spef``, which a passed-through timing ECO does not write, and
not for the last ECO's ``eco_top.spef`` (to be corrected). The final stage,
GDS and hand-off constraints followed, and the sign-off ran
(``build/signoff/rse_top_13p``, 20 min)::

  SIGNOFF FAIL rse_top (not signed off): 25 passed; failed: routing, electrical; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

  hold/func/TT -0.007376 ns (at least 0), lane_bc_word[1858]_reg/QN to u_lane3/bc_word[250]; 34 of 14747 endpoints miss, by 0.1156 ns in all
  hold/func/FF -0.019127 ns (at least 0), u_reset.core_reset_sync_n_reg/QN to u_reset.west_rst_n_reg/D; 215 of 14747 endpoints miss, by 1.759 ns in all
  port_skew/func/SS/clk 0.10386 ns (at most 0.05), axi_in_reset_reg/CLK at 1.182, mean 1.079; 19 of 573 port registers over
  port_skew/func/TT/clk 0.087575 ns (at most 0.05), axi_in_reset_reg/CLK at 0.9198, mean 0.8322; 1 of 573 port registers over
  port_skew/func/FF/clk 0.079072 ns (at most 0.05), axi_in_reset_reg/CLK at 0.7745, mean 0.6954; 1 of 573 port registers over
  rules/Metal_Spacing/M6 1 in .../routing/violations.txt: VSS and bce_word[97] at 482.140 56.221 um
  slew/func/SS 0 pins over; worst output2334/A 0.3098 ns (at most 0.32)

``electrical`` failed only on its pending row: slew now passes at every
corner (309.8 ps at the worst, on top-12 404 ps on 2 pins), so the row is
removed. What the changes of this pass did:

- Slew: met, by the last ECO's buffers on the lane 1 pins and the swap
  round's SLVT drivers.
- AXI-clock hold: the worst hold path is no longer an AXI path. At FF it is
  now the reset path ``u_reset.core_reset_sync_n_reg`` to
  ``u_reset.west_rst_n_reg``, and the 215 endpoints are of the kind that the timing ECO,
  passed through here, repairs (top-12 without it: 408, -32.0 ps).
- Port skew: 0.104 ns at SS, as before, but at TT and FF one register is over
  where 19 were. That register, ``axi_in_reset_reg``, is still clocked through
  the old chain (``clkbuf_leaf_106_clk_core_regs`` on ``net4018``, below
  ``wire4019`` and ``wire4020``): ``flow/port_clock.tcl`` looked only at the
  link, result and reset ports, and sign-off also counts the clk-clocked
  registers on the AXI ports' paths (the constraints false-path this one to
  the AXI outputs). The two other leaf buffers on ``net4018`` were moved.
- Taps: ``scripts/check_targets.py`` on the final database: 0 misses, the
  longest run without a tap 49.8 um; 39,555 cells, SLVT 3.1%, utilization
  81.3%. The ``top_taps`` pending row is removed.
- Routing: one M6 spacing marker (the last ECO's router left 250 of its own),
  against none on top-12 and top-12e.

Setup +1.8 ps (``cand_data[180]`` to ``u_loader.head_beat[180]_reg``), SS hold
+12.6 ps, TT clock slew 58.5 ps, IR drop 1.47%, DRC and LVS clean. The scan
shift simulation passed through all 48 chains of the top-13p netlist (703
shift cycles, SCAN PASS).

.. image:: pictures/rse_top_13p_final.png
   :alt: Top-13p, final

State of the build folder
-------------------------

``build/`` holds l5 and c7 as before, and top-13p through its sign-off
(``build/signoff/rse_top_13p``). ``flow/eco_top.tcl`` changed after its stage
ran (the fallback's partitions), so the next ``make`` runs that stage again.
Not run this pass: ``make signoff`` from a clean checkout, the flat timing
and the four-state simulation on top-13p.

Next steps
----------

- ``flow/port_clock.tcl``: count the clk-clocked registers on the AXI ports'
  paths too (``axi_in_reset_reg``).
- ``flow/eco.tcl``: release a locked cell whose master the repair changed
  before legalizing, and replace the full-reroute fallback on DRT-1231 with
  the local one of ``flow/eco_top.tcl`` (both rerun the partitions' first
  rounds, which must give their databases again byte for byte).
- ``flow/eco_swap.tcl``: read the last ECO's parasitics at the top.
- Why the router finds ``lane_tw_thru_in[330]_reg/SI`` without an access
  point in its third iteration, on a net that no repair touched, in both
  ECO stages of top-13.

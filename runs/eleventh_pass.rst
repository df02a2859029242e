Eleventh pass
=============

This pass changed the top's swap round and added a last hold round after
it, and built the top again from top-20's last-ECO database (top-14's route
stage, on the same l5 and c7 views). No RTL changed, and no partition
changed. Figures are at the slow corner for setup and the fast corner for
hold unless stated.

What top-20 left, read again
----------------------------

Top-20's sign-off missed hold at FF on 36 endpoints (``build/signoff/rse_top_20``,
``timing/func/FF/sta.tsv``), grouped here by where each path starts and
ends:

========================  =========  ============  =============
Paths                     Endpoints  Worst (ps)    Under 15 ps
========================  =========  ============  =============
capture to top            2,201      -3.9 (30)     302
top to capture            522        +16.8         0
lane to top               514        -3.6 (1)      19
top to lane               1,780      -2.0 (1)      548
top to top                9,887      -2.6 (4)      1,483
========================  =========  ============  =============

(misses in brackets). The six misses outside the capture's paths were a
lock-up latch into ``axi_in_reset_reg/SI`` (-2.6 ps, an AXI clock path),
``u_lane0/mbist_result[3]`` into ``u_ctrl.lane_result_near[3]_reg``
(-3.6 ps), ``lane_weight_col[30]_reg`` into ``u_lane3/cfg_weight_col[6]``
(-2.0 ps) and three scan paths, each a flip-flop's output wired to the next
one's SI pin (-1.5, -0.5 and -0.1 ps). The swap round had tried every cell
on them.

A path that the capture launches starts at its clock pin and runs through
its timing view; its only top-level cell is the buffer before that pin
(``clkdelay_u_capture_0``, BUFx4 in LVT), which drives nothing else. The
paths into the capture kept 16.8 ps at FF, and the paths out of it 204.7 ps
of setup at SS, so a slower buffer there costs nothing that is short. In
the kit's fast Liberty a BUFx4 in RVT takes about 4.5 ps more than in LVT
at that load (17 fF) and slew (20 ps).

Changes to the flow
-------------------

- ``flow/eco_swap.tcl``, at the top: for each partition that launches a
  hold miss at a corner, the buffers that drive nothing but its clock pin
  go to RVT, from the pin up (at most three), while no corner's worst hold
  gets worse, the total negative hold slack falls and setup stays where it
  was. The walk up a clock buffer chain is one procedure
  (``buffer_driving``), shared with the port-skew part.
- ``flow/eco_hold.tcl`` (new), the top's last hold round, after the swap
  round, with the fast corner alone as sign-off reads it: each endpoint
  within 0.5 ps of its hold limit gets a BUFx2 in RVT before its pin, beside
  the driving cell (beside the load where a partition drives the net), where
  it has 600 ps of setup slack at the fast corner (about 200 ps at the slow
  one, where ASAP7's cells take about twice as long). Every other cell is
  locked around the legalization, and only the new nets and the nets they
  split are routed again. It fails if a net of the round has no wire after
  detailed routing.
- ``Makefile``: the top's final stage reads ``8_eco_hold.odb``; the
  partitions' still read ``8_eco.odb``. The last ECO's recipe names
  ``eco_top.spef``, which the new round reads, as one of its outputs.

The lane's and the capture's swap rounds ran again with the new code and
gave the same databases (``8_eco.odb`` equal byte for byte), and so did the
top's with the shared procedure; nothing after them ran again.

Top-21 (``make TOP_ECO=0 handoff-rse_top``, 453b89e)
----------------------------------------------------

- Swap round, as top-20's up to the new part (13 swaps for setup, 129 for
  hold, 11 for port skew), then: ``u_capture`` launched 60 hold misses at
  the fast corner; ``clkdelay_u_capture_0`` to RVT took the total negative
  hold slack from -55.5 to -7.6 ps; ``u_lane0`` launched 2, and
  ``clkdelay_u_lane0_1`` and ``clkdelay_u_lane0_0`` to RVT took it to
  -4.0 ps. Slow setup +7.6 ps, fast hold -2.0 ps after (was -3.9).
- Last hold round: fast hold -2.6 ps before (the AXI path, which the swap
  round, with both corners loaded, leaves out); 36 endpoints within 0.5 ps,
  35 buffers (23 before a lane's input pin, 8 before an SI pin;
  ``u_loader.side_data[1][104]_reg/D``, at +0.2 ps, had 481.6 ps of setup
  at the fast corner and was left), 70 nets; detailed routing 228,
  140, 138 and 0 markers (4 iterations, about 27 min at 8 threads); fast
  hold +0.1 ps, setup +215.5 ps after, on its own extraction.

A first run of the round (top-21a, not kept) started the incremental global
routing after the buffers were in. Its router then drew only the nets that
had lost their wires, and sign-off (stopped in its DRC) found the 35 new
nets without a wire: parasitics, routing and LVS failed on them, while
every slack item passed. The round now starts the incremental routing
before the first new net, as the last ECO does, and checks that every net
it touched has a wire.

Sign-off (``build/signoff/rse_top_21``, ``-j 14``, about 12 min, recorded in
``runs/signoff.csv``), after the ``rse_top:slack`` row came out of
``signoff/pending`` (a first full run with the row still there failed only on
that row, since nothing failed under it, and was stopped)::

  SIGNOFF PASS rse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

  PASS  slack        45 of 45 items passed
  PASS  clocks       21 of 21 items passed
  PASS  routing      5 of 5 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  port_skew/func/SS/clk pass 0.042284 ns (at most 0.05), u_queue.scored[1]_reg/CLK at 1.042, mean 1.085
  slew/func/TT pass 59.592 ps (at most 60), lane_bc_word[1942]_reg/CLK; 0 of 6218 pins over
  drop/VSS pass 1.4743 % (at most 2), 10.3 mV at u_capture (353.7, 67.79)

- Setup +6.8 ps at SS (``cand_data[111]`` to
  ``u_loader.head_beat[111]_reg``), in func and mbist; +917.4 ps in shift.
- Hold +0.13 ps at FF in every mode (``u_loader.high_data[0][216]_reg`` to
  ``u_loader.side_data[1][104]_reg/D``, the endpoint that the last hold
  round left for its setup), +5.6 ps at TT, +11.5 ps at SS. By where paths
  start and end, at FF: capture to top +0.8 ps (196 endpoints under 15 ps,
  was 302), top to capture +11.3 ps (was +16.8), lane to top +1.8 ps, top
  to lane +0.9 ps, top to top +0.1 ps.
- Port skew 0.042, 0.037 and 0.034 ns at SS, TT and FF (means 1.085, 0.837
  and 0.700 ns); TT clock slew 59.6 ps; slew 308.3 ps at the worst (limit
  320); IR drop 1.47% (VSS) and 1.36% (VDD); the router's markers none,
  DRC and LVS clean; every other check passes.

``scripts/check_targets.py`` on the final database: 0 misses; 39,982 cells,
SLVT 3.08%, utilization 81.32%, the longest run without a tap 49.79 um.

.. image:: pictures/rse_top_21_final.png
   :alt: Top-21, final

Own checks
----------

- Scan shift simulation of the top-21 netlist (``make sim-scan-rse_top``):
  all 48 chains, 703 shift cycles; SCAN PASS. Eight of the 35 new buffers
  stand before an SI pin, so in a chain.
- Four-state simulation (``make sim-four-state``) and latency simulation
  (``make sim-latency``), run again on the unchanged RTL: FOUR STATE PASS,
  LATENCY PASS (winner 6 cycles, as before).
- ``scripts/check_targets.py``: 0 misses (above).
- Flat timing on l5, c7 and top-21 (``build/flat_timing_top21``,
  ``--jobs 4``): 5 of 8 sessions pass (was 3 of 8). Setup at SS now passes
  in every mode (+6.8 ps; +9.7 ps on paths across the partitions' edges,
  where ``fail_data[62]`` into the capture read -4.5 ps on top-20), since
  the capture's clock comes later. Hold at FF misses in func, mbist and
  shift: -12.0 ps, TNS -1,245 ps (was -16.3 ps, -2,271 ps), the ten worst
  all from the capture's ``bcw_word`` registers into ``lane_bc_word``
  registers (``bcw_word[54]`` to ``lane_bc_word[590]_reg``: -12.0 ps flat,
  +1.0 ps at sign-off). SRAM margin 130.5 ps; the lane and the capture
  alone pass.
- ``scripts/flat_timing.tcl`` now splits each partition's worst crossing
  slack by the direction of its port. Run again on the same sign-off runs
  (``build/flat_timing_top21b``, the same 5 of 8 and the same figures),
  hold at FF across each edge (ps):

  ==========  ============  ==============
  Partition   Into it       Out of it
  ==========  ============  ==============
  u_capture   +14.9         -12.0
  u_lane0     +9.2          -7.0
  u_lane1     -7.3          -7.3
  u_lane2     -7.9          -0.6
  u_lane3     -6.8          +9.5
  ==========  ============  ==============

  (top-20, not split: capture -16.3, lanes -12.4, -11.6, -8.2 and -10.0).
  ``u_lane1``'s two figures are equal in setup as well (538.4 ps), which
  points to one path through the lane, in at one port and out at another;
  that was not traced.

The views against the netlists
------------------------------

The gap between the top's sign-off, which times the partitions through
their views, and flat timing on the capture's paths was read on top-20's
reports of one path each (``lane_bc_word[628]_reg`` at sign-off,
``lane_bc_word[590]_reg`` flat, the worst of each):

- ``clkdelay_u_capture_0``, the BUFx4 before the capture's clock pin, took
  30.5 ps at sign-off and 24.9 ps flat. The view gives the pin 16.6 fF, and
  the capture's own clock net from its pin to its first two buffers carries
  11.2 fF in the capture's sign-off extraction (FF): the view puts that
  wire's capacitance at the pin as one lump, where flat timing sees it
  behind the wire's resistance.
- The rest of the difference (about 6 ps on these paths) lies in the
  view's arcs, which the view writes with no slew at the clock pin; that
  part is inferred from the totals and was not taken apart.

A clock buffer at the partition's clock pin inside the partition would
shrink both; that means building the partitions again, and was not done.

The top's tree stage without ``optimize_mirroring``
---------------------------------------------------

Two side runs of the top's tree session (``flow/cts.tcl`` from
``5_scan.odb``, 4 threads each, side by side), from a copy of the script
with its one ``optimize_mirroring`` call left out, wrote the same
``6_cts_tree.odb`` byte for byte (md5 985a61af...). With the call, the
tenth pass had three runs give three databases. Both side sessions then
stopped in ``save_image`` after the database was written (GUI-0077: no
Qt platform, since they ran outside make, which exports
``QT_QPA_PLATFORM=offscreen``). Make runs that stage at 8 threads, and
two runs are no proof of repeatability; they do point at the one command.
The flow was not changed: top-21 stands on a tree database that was built
with the call, and a tree stage without it means building the top again
from there (about four and a half hours to sign-off, by the stage times of
top-14 and this pass).

CI
--

``.ci/run`` passed in a clean clone with an empty HOME on 453b89e, which
holds every flow change of this pass (about 13 min, on 7 cores, beside the
top's last hold round). It passed again on 8c5f39b, which adds the
flat timing report's split by direction (about 14 min). The record commits
after it change no code.

Next steps
----------

- Flat timing's hold misses at FF: -12.0 ps on the capture's outputs, where
  the views read about 12 ps more slack than flat timing does (above), and
  -6.8 to -7.9 ps across the lanes' edges, out of ``u_lane0``, into
  ``u_lane2`` and ``u_lane3`` and through ``u_lane1`` (table above). Each
  partition misses in one direction only, but for ``u_lane1``, so a later
  or earlier clock at each partition's pin would serve all but that one;
  the swap round reads the views, which do not show these misses.
  A clock buffer at each partition's clock pin, inside the partition, would
  make the views nearer their netlists; a slower buffer before the
  capture's pin at the top would take about 12 ps from the paths into the
  capture, which keep 11.3 ps at sign-off.
- The top's tree stage is still not repeatable (``optimize_mirroring``),
  so ``make signoff`` from a clean checkout has not been run to its end for
  the top; top-21 is built by ``make`` from top-14's routed database. Take
  the call out of the tree stage (two runs without it gave the same
  database, above) and build the top again from there, from a clean
  checkout.
- The lane's utilization (57.1% against 54% +-3) is still open.

Tenth pass
==========

This pass changed the top's last ECO and the swap round, and built the top
again from its routed database (top-14's route stage, on the same l5 and c7
views). No RTL changed. Figures are at the slow corner for setup and the
fast corner for hold unless stated.

What top-14 left, read again
----------------------------

- Hold at FF (149 endpoints, -4.1 ps): the misses whose stages were printed
  in a rerun of top-14's swap round with debug output (the worst ones) ran
  from an LVT flip-flop through RVT hold buffers to a partition pin
  (``lane_tw_word[472]_reg`` to ``u_lane3/tw_word[61]``, the worst). The
  swap round takes a path's stages from its points, and those begin at the
  launching register's output, so the register itself was never offered a
  swap; every other stage was RVT already. It changed 2 cells for hold. In a
  side session, ``lane_tw_word[472]_reg`` in RVT (SDFHx1) gave its path
  7.7 ps and moved no setup check.
- Port skew at SS: sign-off's arrival at a register is the latency midway
  between its early and late arrival, and its mean is clk's over all its
  registers (the port budgets' mean, 1,084.9 ps on top-14). The swap round
  read the latest arrival, which carries the 5% late derate, and took the
  mean over the 575 port registers: 1,137.9 ps, with ``res_last_reg`` 45.1 ps
  ahead against sign-off's 60.5. With the sign-off SDC helper's own
  procedures (``/opt/signoff/sdc.tcl``, which the SDC sources for its port
  budgets) a side session read ``res_last_reg`` at 1,024.59 ps,
  ``u_readout.read_pointer[0]_reg`` at 1,024.39 ps and the mean at
  1,084.88 ps, sign-off's figures to the last digit.
- The router marker: the slow session listed 12 pins over the 320 ps slew
  limit. Eleven were on four nets that an INVx1 in RVT drove 60 to 70 um
  down the channel east of ``u_lane1`` to two of its pins each (up to
  347 ps at ``u_lane1/tw_thru_in[83]``). The last ECO put a buffer halfway
  along each; as both pins of a net were listed, the second pin got a second
  buffer placed midway along a channel path that ran 30 um south and back
  (``slewbuf_4`` to ``slewbuf_6``). The marker sat on ``slewbuf_6``'s net, at
  ``u_lane1``'s edge beside ``tw_word[95]``. The lane's abstract covers
  M1 to M6 with one obstruction over the whole block, so any wire the
  router draws along that edge is held to spacing from it. In SLVT the four
  inverters gave 232 to 247 ps at those pins (INVx2 in RVT 174 to 185 ps).

Changes to the flow
-------------------

- ``flow/eco_swap.tcl``:

  - a path's launching flip-flop is one of its stages, with its
    clock-to-output delay read from the arrival at its clock pin;
  - swapped cells are found through the timer's objects, not by name, since
    the database keeps a bus bit's brackets escaped;
  - at the top, a port register's arrival and the mean are read as sign-off
    reads them (above), and the limit is 40 ps, as at the partitions.

  The lane's and the capture's swap rounds gave the same databases
  (``8_eco.odb`` equal byte for byte), so nothing after them ran.

- ``flow/eco_top.tcl``:

  - slow session: the driver of each net over its slew limit goes to its
    SLVT flavor first (same outline and pins, so the wires stay); only pins
    still over the limit get a buffer, and a pin that an earlier buffer of
    the loop carries is left to it. The list it writes holds the swaps and
    the pins, one a line;
  - fast session: the slow session's swaps are made first. Each flip-flop
    that launches a hold miss goes to RVT where neither its own data pins
    nor any endpoint in its fanout is within 80 ps of its setup limit at the
    slow corner (the slow session's list). Then the hold buffers, at a
    margin of 3 ps (was 5) and the same cap of 1%; then a BUFx2 in RVT at
    the pin of each endpoint still short, up to three each and 20 endpoints.
    These three went in with 79a0b20 (top-19) and came out again with
    4fb247d (top-20), for the reasons under Top-19 below; the slew swaps
    stayed, and the slew report is now read by one procedure.

- ``Makefile``: ``TOP_ECO`` is 0 by default, as the top has been built since
  top-14, whose timing ECO did not converge in detailed routing.

Side sessions on top-14's databases
-----------------------------------

The swap round as changed, on top-14's last-ECO database in a side folder,
then the finish stage and sign-off's slack, clocks and electrical checks
(``build/signoff/t10_swaptest``, not a sign-off run):

- 13 swaps for setup, 126 cells to RVT for hold; 11 clock buffers to RVT
  for port skew (``res_last_reg`` 60.3 ps ahead of the mean, then 32.9;
  ``u_queue.scored[0]_reg`` 50.7, then 42.0, where the swap of
  ``clkbuf_5_26_0_clk_core_regs`` was taken back);
- port skew 0.042 ns at SS (was 0.060), 0.037 ns at TT; TT clock slew
  59.9 ps; electrical passed;
- hold at FF -4.0 ps on 35 endpoints (58 ps in all), every one from the
  capture's outputs (``u_capture/bcw_word[92]`` to ``lane_bc_word[628]_reg``),
  where no swap serves.

The last ECO's fast session as changed, on top-14's routed database and cut
before its detailed routing (2 threads): 279 flip-flops to RVT (hold -39.4 ps
to -30.1 ps, TNS -1,476.7 ps), then 461 hold buffers (the cap) left one
endpoint, ``lane_bc_word[539]_reg/D``, at -4.2 ps (TNS -5.6 ps at a 5 ps
margin), and one BUFx2 at its pin brought the worst to +2.3 ps, TNS 0.

Top-17 (``make TOP_ECO=0 handoff-rse_top``, slew swaps only)
------------------------------------------------------------

With the slew swaps, and before the flip-flop swaps existed, the last ECO
put in one slew buffer (``wire3797/A``, a 188 um net driven by a BUFx16f)
and 461 hold buffers, rerouted 909 nets, and its detailed routing ended at
0 markers. The stage then stopped with a Tcl error two seconds after the
router, in the part that adds the keep-out's taps; that part ran clean on
its own afterwards. ``flow/eco_top.tcl`` had been edited while the stage
ran (about 60 lines inserted ahead of that part), and the error is taken to
come from that edit, on the inference that the session reads the script as
it runs, not from the script itself; this was not tested further, and
nothing of top-17 was kept. Top-20, with the same code, passed that part.

Top-19 (``make TOP_ECO=0 handoff-rse_top``, 79a0b20)
----------------------------------------------------

The last ECO with the flip-flop swaps, the 3 ps margin and the endpoint
buffers:

- slow session: 12 pins over the slew limit; five drivers to SLVT
  (``_14159_``, ``_14162_``, ``_14171_`` and ``_14218_``, INVx1, and
  ``wire3798``, BUFx16f), after which one pin was left (``wire3797/A``, a
  188 um net); 413 endpoints within 80 ps of their setup limit;
- fast session: as in the side session above (279 flip-flops to RVT, 461
  hold buffers, one endpoint buffer, +2.3 ps before routing); 917 nets
  rerouted. Detailed routing: 2,612, 444, 407, 46, 37, 37 markers, then 1
  through its last iterations, at ``u_lane1``'s east edge (M4 spacing to
  the lane's obstruction, net ``bcw_word[46]``, 220.968 to 221.029 um by
  43.392 to 43.416 um). Two redraw rounds of the 69 nets around it (28 min
  each) ended at the same marker;
- on its own extraction at the fast corner: hold -12.8 ps, TNS -141.8 ps;
- swap round: 54 pins over the slew limit at SS, 28 of them hold buffers'
  inputs and the rest the capture's ``bcw_word`` outputs and ``u_lane1``'s
  ``bc_thru_in`` pins; setup -348.1 ps on 39 endpoints, -202.3 ps after 31
  swaps; hold -12.8 ps on 34 endpoints after 15 swaps; port registers
  levelled (the worst 36.8 ps ahead of the mean of 1,088.3 ps).

With the flip-flops in RVT the hold buffers went to the capture's broadcast
nets, which the fast session reads at the fast corner alone and which are
long: the slew and setup misses that came of it are at SS, where that
session cannot look. Top-19 was stopped in its finish stage and not signed
off. The marker sat where top-14's and top-17's first markers sat (42.6 to
44.3 um up ``u_lane1``'s east edge): there the lane has a pin on every M4
track (``tw_word``, 0.096 um apart) and every M6 track (``bc_thru_in``,
0.128 um), and a via stack that the router drops to M4 just outside an M6
pin sits 61 nm from the obstruction.

The last ECO then went back to top-17's hold repair (commit 4fb247d), with
the slew swaps kept.

Top-20 (``make TOP_ECO=0 handoff-rse_top``, 4fb247d)
----------------------------------------------------

The last ECO with top-17's settings (slew swaps, then hold buffers at a 5 ps
margin and the 1% cap) on top-14's routed database:

- slow session: the same five SLVT swaps as top-19, one pin left
  (``wire3797/A``), 413 endpoints near their setup limit;
- fast session: hold -39.4 ps before; one slew buffer (``slewbuf_0``, on
  ``net3797``), 461 hold buffers (cap, RSZ-0060), 909 nets rerouted.
  Detailed routing: 811, 327, 323, 14, 5, 5 and 0 markers (7 iterations,
  27 min); no redraw round; 107 taps. Top-17's routing went the same way
  to 0 markers;
- swap round: 13 swaps for setup (21 endpoints short, -37.5 ps); 129 cells
  to RVT for hold (314 endpoints short at -4.3 ps, then 72 and 64); 11
  clock buffers to RVT for port skew, the farthest register 42.3 ps from
  the mean of 1,084.1 ps; slow setup +7.6 ps, fast hold -3.9 ps.

Sign-off (``build/signoff/rse_top_20``, 13 min, recorded in
``runs/signoff.csv``)::

  SIGNOFF OPEN rse_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

  hold/func/FF -0.003929 ns (at least 0), u_capture/bcw_word[92] to lane_bc_word[628]_reg/D; 36 of 14747 endpoints miss, by 0.05806 ns in all
  port_skew/func/SS/clk pass 0.042377 ns (at most 0.05), u_queue.scored[1]_reg/CLK at 1.042, mean 1.085; 0 of 573 port registers over
  slew/func/TT pass 59.592 ps (at most 60), lane_bc_word[1942]_reg/CLK; 0 of 6218 pins over
  routing rules pass 0 violations

- Open: hold at FF, -3.9 ps on 36 endpoints (35 in shift), 58.1 ps in all,
  in every mode. Every one is a path from the capture's outputs
  (``bcw_word``) into the top's ``lane_bc_word`` registers: a partition
  launches them, so the swap round has nothing to slow, and the last ECO's
  buffers stopped at their cap before reaching them. The swap round's own
  figure (-3.9 ps) equals sign-off's.
- Passed: setup +7.3 ps (``cand_data[152]`` to
  ``u_loader.head_beat[152]_reg``); hold +11.5 ps at SS, +5.5 ps at TT;
  port skew 0.042, 0.037 and 0.034 ns at SS, TT and FF (mean 1.085, 0.837
  and 0.699 ns); TT clock slew 59.6 ps; slew 308.3 ps at the worst; IR drop
  1.47% (VSS) and 1.36% (VDD); the router's markers (none), DRC, LVS and
  every other check.

``scripts/check_targets.py`` on the final database: 0 misses; 39,947 cells,
SLVT 3.08%, utilization 81.32%, the longest run without a tap 49.79 um.

.. image:: pictures/rse_top_20_final.png
   :alt: Top-20, final

A study on top-20's swap-round database, in a side folder: a BUFx2 in RVT
at the pin of each of the 36 endpoints short at FF (read at -3.93 ps with
the last ECO's parasitics, as at sign-off) brought the worst to +0.01 ps
before routing, which leaves no margin. The 72 nets it touched were routed
again: 863, 299, 272, 69, 38, 33 and 33 markers after seven iterations
(about 35 min at 8 threads), and the study was stopped there, not finished
and not signed off.

The top from a clean checkout
-----------------------------

A fresh clone (the one that rebuilt l5 and c7 last pass) ran ``make
route-rse_top`` on 6501681. Its floorplan, grid, placement and scan
databases equal the working folder's byte for byte; its tree stage does not.
A third run of that stage, in a side folder, gave a third database. The
three tree logs are equal but for run times, and their DEF files differ
only in the orientation of four delay buffers (``delaybuf_79_clk``,
``delaybuf_80_clk``, ``delaybuf_90_clk``, ``delaybuf_91_clk``: N against FN,
S against FS), which ``optimize_mirroring`` after the tree's legalization
sets; the partitions' tree stages, which run the same command, came out
equal. So the top is not repeatable from its tree stage on, and the clone's
route differs from the working folder's (0 markers, as there). The clone
then ran ``make signoff`` on 79a0b20: the partitions' swap rounds and views
came out equal to the working folder's again, and its last ECO found hold at
-39.6 ps (the working folder's: -39.4 ps), put 288 flip-flops in RVT, and
met hold before routing (+2.2 ps, no endpoint buffer). Its detailed routing
stood at 2,223, 705, 706, 305, 279, 260, 181, 181, 157, 147, 112, 37, 36,
36, 12, 12 and 4 markers when it was stopped with top-19, whose settings it
ran. ``make signoff`` from a clean checkout has therefore not been run to its
end for the top.

Own checks
----------

- Four-state simulation (``make sim-four-state``, RTL): 1,254 samples of the
  control outputs, none x or z, no register read failed; FOUR STATE PASS.
- Latency simulation (``make sim-latency``): coverage flags 7 cycles after
  the read address in every lane, the winner 6 cycles after the final costs,
  the summary beat 8; LATENCY PASS.

- Scan shift simulation of the top-20 netlist (``make sim-scan-rse_top``):
  all 48 chains, 703 shift cycles; SCAN PASS.
- ``scripts/check_targets.py`` on top-20: 0 misses (above).
- Flat timing, changed this pass (``scripts/flat_timing.tcl``): at the top
  the port budgets now count from the mean over the top-level registers and
  from a reference register among them, as the top's sign-off reads them
  with the partitions as views, and the parasitics are read before the SDC
  as well as after it. Flattened, the SDC helper had taken the mean over
  every register and chosen ``u_lane3/table_wdata[102]_reg``, clocked about
  100 ps after the top's own registers at FF, so that every output read a
  hold miss of up to 44 ps (the -43.9 ps of the ninth pass). The sessions
  now read the means sign-off reads (1,084.5 ps at SS and 699.2 ps at FF on
  top-20). On l5, c7 and top-14 (``build/flat_timing_top14b``) and on l5,
  c7 and top-20 (``build/flat_timing_top20``, ``--jobs 4``) 3 of 8 sessions
  pass. On top-20: hold -16.3 ps at FF in func, mbist and shift (TNS
  -2,271 ps), every miss on a path across a partition's edge (the capture's
  ``bcw_word`` registers into the top's ``lane_bc_word`` registers, -16.3 to
  -14.8 ps; -8.2 to -12.4 ps at the lanes); setup -4.5 ps at SS in func and
  mbist, from ``fail_data[62]`` into the capture; shift at SS passes, and so
  do the lane and the capture alone; SRAM margin 130.5 ps. The top's sign-off
  reads about 11 ps more slack on those paths (-3.9 ps on
  ``lane_bc_word[628]_reg``, where flat timing reads -14.8 ps). Both the
  setup miss into the capture at SS and the hold misses out of it at FF are
  what a view whose clock arrives about 12 ps later than its netlist's
  would give; that is inferred from these figures and was not measured. The
  views are written from the flow's own extraction (``9_final_*.spef``),
  and sign-off extracts its own; the two were not compared.

CI
--

``.ci/run`` passed in a clean clone with an empty HOME on e66fe88, which
holds every flow and script change of this pass (about 11.5 min, on 7
cores). The record commits after it change no code.

Next steps
----------

- The top's hold at FF: 36 paths from the capture's outputs, -3.9 ps. A
  second, small hold round on the routed last ECO (a buffer at each of
  those endpoints' pins, routed like the endpoint buffers of top-19, but
  only for paths that a partition launches), or a cap that reaches them.
- The gap of about 11 ps between the partitions' views and their netlists
  on paths across their edges: compare the flow's extraction of the
  partitions' clock nets with sign-off's, or write the views from
  sign-off's parasitics, then give the top's hold repair that margin on
  those paths so that flat timing passes.
- The top's tree stage is not repeatable (``optimize_mirroring`` flips a
  few delay buffers differently from run to run); take it out of the tree
  stage or follow it with a fixed orientation, then build the top from a
  clean checkout to its end (``make signoff``).
- The last ECO's marker redraw never cleared a marker in three runs and
  takes 28 min a round; the recurring spot is ``u_lane1``'s east edge,
  where the lane has a pin on every M4 and M6 track. Spacing those pins, or
  keeping the router's via stacks off that edge, is the cure to try.
- Not run this pass: ``make signoff`` from a clean checkout to its end for
  the top, and the gate-level march on the top-20 netlist outside
  sign-off's own ``gatesim`` check.

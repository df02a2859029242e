First full pass
===============

Every level was taken from the trial netlist through scan stitch, clock tree,
routing, ECO and finish with ``make`` at 4 threads, and the sign-off command
was run on what came out. This record keeps the runs that decided something,
in the order they ran, with the tool's own lines. Figures are at the slow
corner for setup and the fast corner for hold unless stated, and come from
``build/LEVEL/reports/``.

Lane, first routed run (full-1)
-------------------------------

The clock tree first took the SRAMs' clock from the input of the nearest leaf
buffer, to clock them about one buffer early as planned. The nearest leaf of
the register tree sat up to 80 um away, so the SRAM pin got its clock through
that wire, 60 ps after the registers and with a slow edge::

  78.18  228.71 ^ u_result1.u_ram/clk (fakeram7_64x28)      (registers at 165.7)

The SRAMs now hang on the nearest leaf buffer's output like the registers
around them, and hold at their inputs is repaired with delay cells. The
feedthrough bound also failed after the tree by 207 ps, because the input
delay counted from the registers' mean arrival (296 ps), which a port-to-port
path never passes. The feedthrough ports now count from the clock edge.

Routed with abutted SRAMs, the lane ended detailed routing with three M4
spacing markers, one at the lowest pin of each stacked SRAM::

  violation type: Metal Spacing
    srcs: inst:u_table0.u_ram net:u_table1.rd_data\[0\]
    bbox = (64.9080, 47.0880) - (64.9440, 47.1360) on Layer M4

The stacked SRAMs now stand 0.48 um (ten M4 tracks) apart.

Lane, second routed run and sign-off (full-2)
---------------------------------------------

With the SRAMs apart, the lane routed clean by the router's fourth iteration
(8,713, 1,612, 1,523, 3, 0 violations), and the ECO stage found nothing to
repair. The sign-off command on it (``signoff run signoff/rse_lane.toml
--record``) passed setup and hold in every mode at every corner, slew and
capacitance, clocks, port skew, routing, LVS, equivalence, structure,
crossings and the gate-level runs::

  setup_slack_func_SS_ns 0.0237    hold_slack_func_FF_ns 0.0048
  hold_slack_shift_FF_ns 0.0048    clock_skew_ns 0.0376  port_skew_ns 0.0199
  placed_cells 22546  utilisation_pct 57.30  wire_length_um 259176

It missed two items, which stay open::

  drop/VSS: 2.3136 % (at most 1), 16.2 mV at u_result1.u_ram (90.853, 104.064)
  rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (14.18, 119.91)

The drop sits at the small result SRAMs, whose current runs on single
0.12 um M5 straps (up to 1.0 mA a segment in the run's current file) to M6
straps 10.8 um apart. M6 straps across the result SRAMs are the planned fix.
The first sign-off run of the lane, before the shift budgets and the ECO's
slew repair, had also missed shift hold by 14.6 ps at ``tw_word`` inputs and
slew at six pins by up to 12 ps. On the final database the own checks gave
10.4% SLVT, 174.1 ps of SRAM path margin (requirement 8), a clean chain check
and a passing scan shift simulation through all seven chains; the final
utilization is 57.3% against 54% (53.9% as placed).

Capture, first routed runs (full-1 and full-2)
----------------------------------------------

Detailed routing of the capture stopped in its first iteration::

  [ERROR DRT-0255] Maze Route cannot find path of net u_sram_b5.rd_data\[15\] in worker of routeBox ( 159600 111720 ) ( 163590 115710 ).

All ten failing pins belonged to north-row SRAMs (b3, b5). That row is
mirrored in y, which moves the pins half a track (24 nm) off the M4 grid: the
M4 tracks start at 12 nm with a 48 nm pitch, and the pin centres came to
115,476 nm, 2,405.5 pitches from it. The north row now stands 24 nm off the
48 nm grid, which puts its pins back on the tracks. The SRAM grid's halo was
widened to the placement keep-out at the same time, which changed nothing.

With that fixed, detailed routing ran but did not converge::

  iteration 0   41,282 violations
  iteration 1   26,781
  iteration 2   25,339   (shorts 9,936, eol keep-out 9,451, cut spacing 2,150)

The placed picture showed the logic piled into the two middle columns and the
band, with the outer columns almost empty. The capture is now placed with the
placer weighing routing demand (routability-driven) at a target density of
0.50. Its next routing (full-3) started at 11,577 violations and stood at 14
(M5 and M4 spacing) from the fourth iteration to the sixteenth, where the
router now stops. On the extracted parasitics of that database the ECO stage
found setup 2.3 ps short and 20 slew or capacitance misses, and its repair
touched 296 nets. Its detailed routing then stopped::

  [ERROR DRT-1231] Pin bcw_word\[210\]_reg/SI does not have access point

on a net the repair had not touched, beside a new cell. The ECO now also
redraws every net of the cells within 1 um of a changed cell (4,446 nets in
the capture). That routing started at 10,011 violations after its first
iteration and was still running when this record was written, so the capture
has no final database or sign-off run yet.

Top, first runs through the clock tree
--------------------------------------

On views of the placed partitions, the top's tree reached about 1.0 to 1.1 ns
of insertion at the slow corner, and its hold repair inserted 15,485 buffers
and still missed by 870 ps. The causes found:

- the tree builder balanced the core registers against the capture view's
  largest insertion (421 ps, its SRAM pins on the view's trial tree), with a
  chain of delay buffers;
- the AXI registers, behind the divider, and the forwarded clock came out
  500 ps from the core registers, in opposite directions in func and shift;
- the test inputs' delays counted from the ideal clock edge outside shift, a
  whole insertion ahead of the registers, so every ``scan_in`` and ``scan_en``
  load asked for about 1 ns of hold buffers;
- repair_design built the 6,148-load ``scan_en`` as a chain of 45 buffers.

The fixes in the flow: ``scan_en`` is built as a buffer tree by location; the
wrapper's cells stay fixed in the north channel; after the tree the divider's
clock and the AXI mux's test-clock input are taken from the core tree at the
net that levels the AXI registers with the core registers, and each partition
pin gets delay buffers up to its target; the test inputs carry no hold check
outside shift. With these the AXI group moved from 1,615 ps (func) and 615 ps
(shift) to 1,069 and 1,060 ps against the core's 1,097 and 1,082 ps, and the
hold repair fell to 4,231 buffers, still missing by 498 ps. A first global
route on those views overflowed at 81 places in the north channel beside the
wrapper.

Top, first routing (top-3)
--------------------------

The top's official run used the lane's final views and views of the capture
written from its clock-tree database over the real tree (276.6 ps of
insertion at the slow corner, against 421 ps on the trial tree). Global
routing had no overflow on any layer (19.8% of the resources used). After
repair on global-route parasitics the top still missed both checks::

  slow setup_worst_slack_ps -691.3     fast hold_worst_slack_ps -440.0
  total_negative_setup_slack_ps -38528.2

In a study run on the same scripts the worst setup path after the tree ended
at ``s_axi_awready`` (-659 ps); its cause is not analysed yet. The hold misses
at the AXI ports appear only with both corners loaded in one session: the same
path timed with one corner loaded missed by 5.2 ps (slow) and 11.4 ps (fast)
there. Hold is therefore not repaired at the top in this pass and is left to
the sign-off run, which times one corner at a time. Detailed
routing of the top went from 16,134 violations after its first iteration to
3,047, 2,512, 51 and 47, and was then killed by the kernel for want of memory
in its sixth iteration::

      Completing 40% with 47 violations.
      elapsed time = 00:13:01, memory = 26447.41 (MB).
  make: *** [Makefile:111: build/rse_top/7_route.odb] Killed

It had grown to 26.4 GB while the capture's ECO routing held 15.9 GB on the
same 47 GB machine. The top has no routed database, GDS or sign-off run yet.
The next top routing runs alone.

Pins against straps, and the lane's grid (full-3)
-------------------------------------------------

The lane's two M5.S.2 markers and all 14 of the capture's persistent router
markers had one cause: a signal pin at the die edge 7 nm beyond the end of a
supply strap::

  violation type: Metal Spacing
    srcs: net:fail_data[478] net:VSS
    bbox = (208.5000, 0.2470) - (208.5120, 0.2990) on Layer M5

pdngen centres the first strap of a pair on its offset, counted from the
core's edge, while the pin plan's bands counted the offset from the die's edge
and started at it, half a strap too low. The bands now follow pdngen, with
0.1 um of clearance, and ``scripts/check_floorplan.py`` fails on any signal
pin nearer a strap of its layer than the layer's spacing (it failed on the
lane's and the capture's power-grid databases, and on the top's, where the M7
straps' via stacks on the outer rail stood 3 nm from the fail-link pins; the
top's core now stands two rows in). The capture, already routed, was mended
by the ECO stage, which now moves a pin that crowds a strap or a macro along
its edge by whole tracks and redraws its net: 34 pins moved, and the ECO's
detailed routing ended at 0 violations.

The lane's M6 straps went from 10.8 to 5.4 um so that a pair crosses each
result SRAM. The lane was rebuilt from its floorplan with both changes.

Sign-off runs of the partitions (full-3)
----------------------------------------

``signoff run signoff/rse_lane.toml --record`` on the rebuilt lane::

  SIGNOFF OPEN rse_lane (not signed off): 25 passed; open: ir, clocks
  setup_slack_ns 0.0276   hold_slack_ns 0.0057   drc_violations 0
  placed_cells 22880   utilisation_pct 57.23   power_mw 24.78
  drop/VDD: 1.0889 % (at most 1), 7.62 mV at u_result0.u_ram
  drop/VSS: 1.1189 % (at most 1), 7.83 mV at u_result0.u_ram
  slew/func/TT: 79.315 ps (at most 60), u_result.read2_parity_reg/CLK; 7 of 3404 pins over

The drop fell from 2.31% to 1.12%; the current file now shows up to 1.9 mA
through single M5-to-M6 via arrays where the three M5 straps over each result
SRAM meet the M6 pair, so more M5 straps there are the next step. The clock
slew at the typical corner is new in this run; the ECO stage repairs no clock
net. DRC is clean.

``signoff run signoff/rse_capture.toml --record`` on the capture after its
ECO::

  SIGNOFF OPEN rse_capture (not signed off): 26 passed; open: electrical
  setup_slack_ns 0.0063   hold_slack_ns 0.0067   drc_violations 0   ir_drop_pct 0.76
  placed_cells 30005   utilisation_pct 54.64   power_mw 94.57
  slew/func/SS: 7 pins over; worst _22866_/A1 0.3232 ns (at most 0.32)

Its first run on this database missed shift hold by 6.1 ps on ``rst_n``,
whose shift-mode minimum input delay was 0 where the lane's is the 20 ps of a
registered input; the capture's constraints and its port budgets now hold the
lane's rule in shift too, and the run above meets hold in every mode.

Top, second pass (top-4)
------------------------

A read of the top's clock-tree database with one corner loaded and the
constraints read after the tree (as the stages do) showed setup +13.8 ps,
where the flow had reported -642 ps. The flow's mode leaves ``test_mode``
free, and the AXI mux's test input, which the tree feeds from the core tree,
then carried ``clk`` into the AXI registers, a path that no mode has. The
top's constraints now stop ``clk`` at that input. The remaining phantom misses
came from both corners loaded in one session (up to 444 ps of hold and 230 ps
of setup on AXI paths), so the top's tree, routing and ECO sessions load the
slow corner alone, and hold is repaired in three sessions after the tree
(``flow/hold.tcl``). The divider's stop flop, 300 um away at the west end,
missed setup by 200 ps into the divider flop, whose clock is tapped about
600 ps ahead of the core registers; it now stands beside the wrapper.

With the partitions' full-3 views the tree left the core registers' leaves
1,057 to 1,215 ps apart at the slow corner (627 to 793 ps at the fast corner;
one leaf served flops on both sides of lane 0), and hold repair took 11,478
plus 285 buffers, 6,192 of them in the north channel. Setup after the last
session was +6.6 ps on placement parasitics. Global routing then had no
overflow (21.7% of the resources used, M7 7%), but on its parasitics setup
missed by 2,926 ps before repair and 1,014 ps after it::

  1   121.7   29.0   71.4  258.9 ^ wire3898/Y (BUFx12f_ASAP7_75t_SL)
  1     6.1   85.7  804.4 1063.3 ^ u_clock.u_core_mux/Y (AO22x2_ASAP7_75t_R)

The net from ``wire3898`` to the core mux spans 103 um but carries 121.7 fF,
about 640 um of wire: the global route detours around the crowded north
channel, on the clock trunk and on data nets alike. Over a partition the top
has only M7, which is vertical, so every horizontal wire must stay in a
12 um channel. The hold buffers that the tree's skew calls for fill the same
channel. Both are open; this pass routes the top as it stands, so that its
sign-off run shows the real violations.

A study run balanced each leaf of the core tree to the latest leaves with
delay buffers in front of its driver (2,212 buffers, leaves 1,179 to 1,215 ps
at the slow corner): hold repair then took 5,960 plus 139 buffers, but setup
after the tree was -74 ps and its global route needed extra iterations to
clear overflow, so it was not taken into the flow.

The top's detailed routing (top-4) ran alone at 4 threads and peaked at
12.8 GB, at 20 minutes for each early iteration and 5 to 10 for the late ones
(17,606, 3,900, 3,474, 845, 312, 201, 180, 168, 148, 114, 107, 67, 64, 64, 15,
13, 13 violations). It stopped at the sixteenth iteration with 11 shorts and
2 spacing markers. On its extracted parasitics, with the slow corner loaded::

  slow setup_worst_slack_ps -950.0     slow hold_worst_slack_ps -830.9
  total_negative_setup_slack_ps -93737.3
  ECO: 258 slew or capacitance misses before

The ECO stage passes the top through in this pass (see above). Fill then left
the rows under the capture's south-channel keep-out empty, since the
keep-out, a placement blockage, still stood; fill now removes placement
blockages first. The taps that the floorplan took out of that keep-out are not
put back.

.. image:: pictures/rse_top_route.png

Sign-off run of the top (top-4)
-------------------------------

``signoff run signoff/rse_top.toml --record`` on the routed top (21 minutes at
12 cores)::

  SIGNOFF FAIL rse_top (not signed off): 10 passed
  setup/func/SS: -0.94996 ns, u_readout.lane[0]_reg/QN to u_readout.selected_word[17]_reg/D; 1185 of 14688 endpoints miss
  hold/func/SS: -0.83087 ns, u_reduce.wire_stage[0][34]_reg/QN to entry_summary[93]_reg/D; 1969 of 14638 endpoints miss
  slew/func/SS: 252 pins over; worst wire3909/A 2.259 ns (at most 0.32)
  port_skew/func/SS/clk: 0.71116 ns (at most 0.05), res_data[1]_reg/CLK at 2.532, mean 1.821
  drop/VSS: 5.7401 % (at most 2), 40.2 mV at u_capture (353.619, 67.79)
  gds/cells: 4 cells differ between the GDS and the database: u_lane0 (rse_lane) is not at its place in the GDS

The timing misses are those of the global route above. The GDS writer places
the two mirrored lanes with their origin at the DEF location instead of at
their east edge, so the front-end DRC rules fire where they overlap the top's
cells and LVS fails; that is a fault of ``flow/gds.py``, not yet mended.
Design, bench, coverage, mutants, constraints, exceptions and the size goals
pass. The flat run of ``scripts/flat_timing.py`` on the three sign-off runs
gives setup -950.0 ps and hold -830.9 ps in func at the slow corner, -507.2 ps
and -815.2 ps on paths that cross a level boundary, and 76.3 ps of SRAM path
margin. The scan shift simulation passes all 48 chains of the engine's final
netlists in 702 shift cycles. ``scripts/check_targets.py`` and
``scripts/check_floorplan.py`` pass on the top's final database (6.2% SLVT,
aspect 4.92).

Not run or not checked in this pass is listed in ``signoff/pending``.

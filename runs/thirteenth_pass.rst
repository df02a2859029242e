Thirteenth pass
===============

This pass changed the candidate loader (a short set of odd length lost its
last table word when the next set followed at once), brought the documents
in line with the RTL, and built every level again by ``make`` from an empty
build folder on a new machine: the lane and the capture from f6a4bae, the
top from f87870f (top-23), whose tree stage now places three partition
clock pins against flat timing. Figures are at the slow corner (SS) for
setup and the fast corner (FF) for hold unless stated.

The candidate loader
--------------------

Each side register of ``rse_top_loader`` takes a word's low half and sends
its high half in the next cycle. A new take had priority over the pending
high half. Within a set the sides alternate, so this never met, but at the
end of a set the position goes back to side 0: after a set of odd length
that ends on side 0, a first beat of the next set consumed in the very next
cycle took side 0 again and the high half was lost. The lane writes a table
word only when its high half arrives, so the short set's last word kept the
earlier set's contents and the paired die was scored against them. A beat
now waits while its side still has a high half to send, which costs one
cycle in that case only.

The ``overflow`` run plays a new case, ``short_sets``: short sets of 1, 3, 5,
33, 63 and 191 beats and a 2-beat control, each sent with both tables free
and a full set in the next cycle. The bench checks that the full set's first
beat was taken in the cycle after ``cand_last``, compares every result beat
with the model and names each field that differs, and checks each short
set's winner, residual and rows-used mask. On the RTL before the change the
run stops at the first short set::

    BENCH FAIL case short_sets die 2 beat 0: expected 000f8000100000005, got 000f8000100050000 (residual 5, expected 0; cost 0, expected 5)

One-pair cases run outside the bench, on both RTL versions:

==================================  ==================  ==========
Short set (beats)                   Before the change   After
==================================  ==================  ==========
1, 3, 5, 33, 63, 65, 127, 189, 191  fail                pass
2, 64, 190                          pass                pass
==================================  ==================  ==========

On the changed RTL the sign-off's lock, design and bench checks pass (16 of
16 bench items), coverage is 99.84% of lines and 99.57% of branches, and the
mutant check catches 30 of 30 mutants and 18 of 20 control mutants, with 98
and 108 surviving as before. In that run the check set 107 aside by its own
rule (it changes only unused reads) and drew another; in CI at b1d5fdb it
drew 107 and it survived again, so three control mutants survive there. The
bench figures are unchanged: 281 cycles per die, worst gap 318, march 2,626
cycles.

The partitions, rebuilt
-----------------------

The machine was new and the build folder empty, so every stage ran again.
The lane and the capture, whose inputs did not change, came out with the
sign-off figures of l5 and c7, and ``runs/signoff.csv``, written again with
``--record`` (r13), did not change:

===========  ==============  ===============  ===========  ================
Level        Setup (ps)      Hold (ps)        Cells        Sign-off (r13)
===========  ==============  ===============  ===========  ================
rse_lane     +23.1           +5.9             22,753       SIGNOFF PASS
rse_capture  +114.1          +5.9             30,526       SIGNOFF PASS
===========  ==============  ===============  ===========  ================

Yosys wrote the partitions' netlists byte for byte again after the loader
change, so their later stages did not run again. Wall times from
``logs/*.time`` (lane at 4 threads, capture at 8): lane route 52 min, capture
route 34 min and its timing ECO 35 min, every other stage under 5 min.

The top's partition clock pins
------------------------------

The twelfth pass found, in a flat study on top-21, that the capture's clock
12 ps later and lanes 2 and 3's 8 ps earlier at FF left 17 endpoints under
0 ps of flat hold where there were 405. The tree stage now brings those
three pins to their target less 15 ps plus 1.8 times the offset (the slow
corner's share of a buffer's delay). A first form of the step moved each pin
from where the tree had put it; on top-23's tree ``u_lane2`` came 5.5 ps
ahead of its target with no delay buffer, where top-21's pins stood 15 to
30 ps ahead, so the step was stopped after its first tree and changed to
place the pins at an arrival of their own. From ``6_cts_tree.log``::

    CTS: u_capture clock pin at 604.8 ps, target 599.5 ps from 1151 registers, 0 delay buffers
    CTS: u_capture/clk moved from 604.8 to 604.8 ps (wanted 606.1 ps), driven by clkbuf_leaf_1_clk_core BUFx8_ASAP7_75t_L
    CTS: u_lane2 clock pin at 603.5 ps, target 609.0 ps from 1499 registers, 0 delay buffers
    CTS: u_lane2/clk moved from 603.5 to 582.8 ps (wanted 579.6 ps), driven by clkdelay_u_lane2_0 BUFx12f_ASAP7_75t_SL
    CTS: u_lane3 clock pin at 610.3 ps, target 625.8 ps from 825 registers, 1 delay buffers
    CTS: u_lane3/clk moved from 610.3 to 596.9 ps (wanted 596.4 ps), driven by clkdelay_u_lane3_0 BUFx12_ASAP7_75t_L

Why the views read hold better than flat timing
-----------------------------------------------

A study on this pass's partitions wrote their fast views again from copies
of ``flow/abstract.tcl`` (nothing committed) and took the views apart. A copy
with no change wrote both views byte for byte as the flow does.

- The views are not indexed by the clock pin's transition: check arcs and
  clock-tree arcs are scalars, and the one table template is indexed by
  output load. A view written with 20, 40 or 60 ps at ``clk`` moves the
  lane's input hold arcs by +3.0, +4.9 and +6.2 ps, the capture's by +1.3,
  +2.5 and +3.2 ps, and the clock-to-output arcs by as much, later. At the
  top's tree (6_cts, FF, placement parasitics) the partition clock pins see
  11 to 27 ps. This accounts for 2 to 4 ps of the gap on the partitions'
  inputs, and on the capture's outputs it works the other way.
- The bulk is the partitions' 5% derates. Each hold arc in the view is the
  nominal figure: ``u_lane`` ``bc_word[299]`` fall reads 129.64 ps, which is
  166.40 / 1.05 + 4.64 - 31.81 / 0.95 (clock to the register, hold time,
  data path). The top does not derate check arcs, so the 5% on the lane's
  internal clock and data path is lost: 9.6 ps at the median lane input,
  9.3 ps at the capture's fail inputs. A clock-to-output arc is the late
  arrival with the derate taken out, computed with the upper end of the
  kit's pin-capacitance ranges, and the top then takes 95% of it. On the
  capture's broadcast outputs that lies 7.9 ps (median) to 11 ps (worst ten)
  above the earliest arrival that the partition itself reads:
  ``u_capture`` to ``bcw_word[0]`` reads 218.27 ps at the top (0.95 times the
  view) against 211.85 ps in the capture at the same load.

So the view rebuild planned in the twelfth pass (a clock entry buffer and
the delivered slew) would have mended little.

To size a cover for it, top-23's routed database (before its last ECO) was
timed flat (``scripts/flat_timing.py --hold-pins``, by hand, in a folder of
its own) and through the views at FF, on the 342 top-side pins that flat
timing found within 2 ps of their hold limit. The same view session then
read them with an early derate of 0.91 on the partitions' delays and of
1.07 on their hold checks:

==============================  =====  ===========  ============  ============
Pins                            Count  View - flat  Delay 0.91    Check 1.07
==============================  =====  ===========  ============  ============
Lane outputs into ``u_reduce``  139    +10.7        -8.8          0
Result reads (``near_data``)    52     +10.3        -8.4          0
Capture into ``lane_bc_word``   23     +6.3         -9.2          0
``u_lane3`` inputs              13     +5.5         0             -8.7
``u_lane2`` inputs              2      +7.2         0             -9.1
Top-internal paths              about  0            0             0
                                110
==============================  =====  ===========  ============  ============

(Means in ps; the last two columns are the change in the view's slack.)
The top's constraints now derate the partitions' early delays to 0.90 and
their hold checks early by 1.07, which covers the gap on every group with
1 to 3 ps to spare except the capture's outputs, where it errs by about
3 ps towards repair. Flat timing has no partition cells and leaves the
derates out. Read again with the new constraints, the same pins' view slack
fell by 7.4 ps on average (worst -23.1 ps, against -21.0), and the early
sign-off run on the top's netlist passes its constraint checks. The change
rebuilds the top from its floorplan, so top-23 was stopped and the next top
build (top-24, from 86fc7cd) starts from it. Top-24's tree placed the
partition clock pins exactly as top-23's did, and its first hold session put
in 8,693 hold buffers against top-23's 7,639, which is the derates' share
of the crossings' repair before routing. Its AXI session left +12.4 ps and
its setup session +5.4 ps. Its route repair put in 424 hold buffers where
top-23's put in 1,958. After the full global route it read -900.2 ps of
setup at SS and -659.4 ps of hold at FF (top-23: -32.8 and -17.4 ps), and
routed it kept 8 markers after 17 iterations and read -565.8 ps of setup
and -746.8 ps of hold on its extracted wires. The worst paths run through
the core register tree, where two nets took 360 and 396 ps of wire delay
(``clkbuf_3_0_0_clk_core_regs`` drove 79.7 fF), so the tree's wires were
drawn the long way round. The cause is not found: top-24 differs from
top-23 only in the derates and the hold buffers that they brought before
routing. Top-24 was stopped after its route stage. The derate cover stays
in the constraints, and the next top build must find why its tree's wires
detoured before it is judged.

Top-23
------

Top-23 is the top at the changed RTL, built by ``make`` from f87870f on
the rebuilt partitions, 8 threads. Its tree stage's hold sessions put in
7,639 hold buffers at the first and left +12.2 ps on the AXI paths and
+5.4 ps of setup after the last. The route stage took 93 min (16.8 GB) and
routed clean in 17 iterations (14,700 markers in the first, 0 in the
last). Its picture is ``runs/pictures/rse_top_23_route.png``. From
``route_global_second.rpt`` and ``route_timing.rpt``:

==========================  ==============  ==============
Read                        After full GR   Routed (RCX)
==========================  ==============  ==============
Setup, SS                   -32.8 ps        +0.9 ps
Hold, FF                    -17.4 ps        -21.0 ps
Hold TNS, FF                -1,355 ps       -807 ps
==========================  ==============  ==============

So setup came out 34 ps better than at global route, and hold at FF is
left to the last ECO. The last ECO (``flow/eco_top.tcl``) found 201
endpoints under its 5 ps margin at FF, put in 387 hold buffers and 3 slew
buffers and marked 772 nets. Its detailed routing stopped in its first
iteration with DRT-1231 on ``u_loader.skid_beat[106]_reg/SE``, as top-22's
had. The fallback drew the 157 nets around that cell again and the router
started again; it routed the whole top once more, with markers at 15,098,
3,308, 2,780 and 731 after four iterations, where top-22's restart stood at
3,622 after four. It then held at 439 to 441 markers from its sixth to its
sixteenth iteration (``eco_top_drc.rpt``: 207 shorts, 113 metal spacing,
103 end-of-line keep-outs, most on M2 and M3). 253 of the 439 lie in the
south channel under ``u_lane0`` and ``u_lane1`` (x below 140 um, y below
20 um) and 46 along the west edge. The stage's first marker round then drew
8,874 nets around them again and started the router once more. It was
stopped 20 minutes later, before its first iteration ended, when the change
to the top's constraints below was made, and nothing after it ran.

Each detailed routing of the top's ECO routes the whole top again (about
15,000 markers in its first iteration, as in the route stage), so every
ECO round at the top costs about an hour. The last ECO's 387 hold buffers
are what the router could not fit in the south channel, so the next top
build needs the hold at the crossings repaired before routing, from views
that carry the partitions' derates (above), and a small last ECO.

Mutant survivors at the partitions
----------------------------------

The partitions' own mutant checks in r13 left survivors that no record had
answered: the capture's 6, 9, 12, 31 and 92 and the lane's 94 and 95. Capture
mutant 6 (address bit 5 of SRAM b5 inverted on its functional path) can show
only through a fault in the macro, so ``mbist_fault`` now ends with a case,
``fault_rows``, whose two dies keep their records in row 0 while every
capture SRAM has a bank bit stuck at 1 at each one-hot address. With the
mutation applied by hand to a copy of the RTL the run fails::

    BENCH FAIL case fault_rows die 0 beat 0: expected 00081000100000003, got 00080000100010003 (repairable 0, expected 1; residual 1, expected 0)

The other six are argued equivalent in ``tb/README.rst``, and each of them,
applied by hand, passes all twelve runs. The mutant checks run again with
the new bench (outside a full sign-off): capture 27 of 30 and 19 of 20
control, lane 30 of 30 and 18 of 20 control. All twelve runs pass in 2.9 s.

What was not done
-----------------

- Top-23 did not reach its sign-off in this pass. Its last ECO's router
  held at 439 markers from its tenth to its sixteenth iteration after the
  DRT-1231 fallback, so the swap round, the flat hold list, the last hold
  round, the final stage and the top's sign-off at the changed RTL were not
  run, and neither were flat timing across the levels, ``check-targets``,
  the scan shift and MBIST simulations on the final netlists, or the top's
  views and chain map by ``make``.
- No single ``make signoff`` ran. The lane and the capture were signed off by
  ``signoff run`` with ``--record`` after ``make`` had built them, which is
  the same command that ``make signoff`` gives them.
- The derate cover for the views (above) is in the top's constraints, but
  the one top built with it (top-24) lost its clock tree's timing in global
  routing, for a reason not found.
- The partitions' port budgets were not measured again (65 misses on
  top-21).
- The top's bench, coverage and mutant checks with the new ``fault_rows``
  step run in CI only.
- The top's old ECO branches stay in ``flow/eco.tcl``, since editing it
  reruns the partitions' ECO stage.

Integration notes
=================

The engine (``rse_top``) is a hard block of about 720 x 144 um (estimate)
that stands between the fail-capture block to the south and the repair
analyzer to the north. The ASIC holds four of them, one per test-site group,
and each is placed from the same views. These notes give what chip
integration and the test team need. Signal formats, budgets and register
fields are in the Interface specification and are not repeated here.

Ports by side
-------------

=====  ==================  ===========================================================  ====================
Side   Group               Ports                                                        Clock
=====  ==================  ===========================================================  ====================
West   Clock               ``clk``                                                      Clock input
West   Resets              ``rst_n``, ``s_axi_aresetn``                                 ``clk`` (sampled)
West   AXI4-Lite slave     ``s_axi_aclk`` (out), ``s_axi_aw*``, ``s_axi_w*``,           ``s_axi_aclk``
                           ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
South  Fail link           ``fail_valid``, ``fail_ready``, ``fail_last``,               ``clk``
                           ``fail_data[511:0]``
North  Candidate link      ``cand_valid``, ``cand_ready``, ``cand_last``,               ``clk``
                           ``cand_data[255:0]``
North  Result link         ``res_valid``, ``res_ready``, ``res_last``,                  ``clk``
                           ``res_data[63:0]``
East   Test                ``scan_clk``, ``test_mode``, ``scan_en``,                    ``scan_clk``
                           ``scan_in[47:0]``, ``scan_out[47:0]``
=====  ==================  ===========================================================  ====================

The fail link connects to the fail-capture block and both north links to the
repair analyzer, each across the abutting block edge.

Clocks
------

``clk`` is the 1.0 GHz core clock. The engine divides it by 2 for its AXI4-Lite
slave and forwards the result on ``s_axi_aclk``. The fabric side of the
AXI4-Lite interface must be clocked from ``s_axi_aclk`` and not from a divider
of its own, because only the forwarded clock carries the engine's divider
phase. ``s_axi_aclk`` stops while both resets are asserted and runs in every
other case. It is held low from at most 8 cycles of ``clk`` after both resets
are sampled low, and rises again 3 cycles after either is sampled high.

``scan_clk`` is the test clock, 100 MHz in scan shift. With ``test_mode``
high it clocks every register of the engine, including the AXI domain, and
``s_axi_aclk`` then follows ``scan_clk``. ``test_mode`` must be static in
functional use.

The link budgets count from the mean clock arrival at the engine's registers
(clk's mean over all of them, as the port budgets take it), and the
neighbours balance their own clocks against it. On the routed top of the
eleventh pass (sign-off run top-21) that latency was:

======  ===========  ==========================================
Corner  Mean (ns)    Port registers, farthest from the mean (ns)
======  ===========  ==========================================
Slow    1.085        0.042 early (``u_queue.scored[1]_reg``)
Typ     0.837        0.037 early (same register)
Fast    0.700        0.034 early (same register)
======  ===========  ==========================================

Every one of the 573 port registers lies within the port skew limit of
0.05 ns of the mean at every corner.

Resets
------

=================  ===================  ===========================================================
Reset              Minimum length       Notes
=================  ===================  ===========================================================
``rst_n``          16 ``clk`` cycles    Core reset. Both links restart at a packet boundary after it.
``s_axi_aresetn``  16 ``clk`` cycles    AXI4-Lite reset. The core runs on.
Both               16 ``clk`` cycles    The AXI domain stays in reset for at least four edges
                                        of ``s_axi_aclk`` after the clock restarts.
=================  ===================  ===========================================================

Both resets are active low and are sampled on ``clk``, so ``clk`` must run
while either is asserted. Each can be asserted alone or together with the
other, and at power-up both can be asserted at once. The engine enters and
leaves reset within a few cycles of each change (Interface specification,
Resets).

Scan
----

In scan shift ``test_mode`` and ``scan_en`` are 1 and ``scan_clk`` runs at
100 MHz. Every flop shifts on the rising edge of ``scan_clk``, and ``clk`` is
not used while ``test_mode`` is 1. Every register is reset synchronously, so
``rst_n`` and ``s_axi_aresetn`` have no effect on shift and need only be held
static (the scan shift simulation holds both low). Chain i runs from
``scan_in[i]`` to ``scan_out[i]`` and stays within one level. Every chain is
planned at fewer than 640 flops.

The table gives the chains of the final netlists of top-21, c7 and l5.

.. Begin of the scan chain table, generated by scripts/chain_map.py from the final netlists. Do not edit by hand.

========  =================  =====================  ================  ==================
Chains    Level              Partition chain ports  Length (flops)    Lockup latches
========  =================  =====================  ================  ==================
0 to 10   Top (``rse_top``)  Top's own logic        2 x 564, 9 x 565  4 (chains 3 and 4)
11 to 19  ``u_capture``      ``scan_in[0]`` to [8]  8 x 636, 1 x 637  None
20 to 26  ``u_lane0``        ``scan_in[0]`` to [6]  5 x 486, 2 x 487  None
27 to 33  ``u_lane1``        ``scan_in[0]`` to [6]  5 x 486, 2 x 487  None
34 to 40  ``u_lane2``        ``scan_in[0]`` to [6]  5 x 486, 2 x 487  None
41 to 47  ``u_lane3``        ``scan_in[0]`` to [6]  5 x 486, 2 x 487  None
========  =================  =====================  ================  ==================

.. End of the scan chain table generated by scripts/chain_map.py.

Chain 11 + k is capture chain k, and chain 20 + 7L + k is chain k of lane L.
The capture has nine chains and the top eleven because the placed capture
holds about 5,700 scan flops, more than eight chains of 640 can take.

A bit applied at ``scan_in[i]`` appears at ``scan_out[i]`` after exactly as
many shift cycles as the chain has flops. It comes out inverted on the chains
of odd length, because every flop shifts through its inverting output. Chains
3 and 4 cross into the AXI domain and back, and each has a lockup latch at
both crossings.

The chain map (a JSON file with a text copy) lists every flop of every chain
in shift order, with the lockup latches and the shift-mode settings.
``scripts/chain_map.py`` writes it from the final netlists and checks it
against the scan stitch, and the scan shift simulation takes its chains from
it.

Memory BIST
-----------

Every SRAM macro sits in a wrapper with its own collar, and each partition
has one March C- controller that drives all of its collars at once. The top's
MBIST sequencer starts the controllers on a request over AXI4-Lite and
collects their done and pass flags. Each collar compares its own macro's read
data, so every macro keeps its own fail flag and first failing address. The
results stay in the collars until the next march or a core reset.

.. Begin of the MBIST map, generated by scripts/mbist_map.py from rtl/. Do not edit by hand.

Macro map
^^^^^^^^^

Each row is one macro, by the number written to ``MBIST_SEL``. The instance is
named as in the final netlists: the partition's instance in the top, then the
macro's flattened name inside the partition, in which the dot is part of the
name. The controller and collar are RTL instances, which synthesis flattens,
and the collar's sticky fail flag is the register named in the last column.

=====  =============================  ===================  ============  =====================  ================================  ================================
Macro  Instance (final netlist)       Cell                 Words x bits  Controller             Collar                            Fail flag (final netlist)
=====  =============================  ===================  ============  =====================  ================================  ================================
0      ``u_capture/u_sram_a0.u_ram``  ``fakeram_256x64``   256 x 64      ``u_capture.u_mbist``  ``u_capture.u_sram_a0.u_collar``  ``u_capture/u_sram_a0.fail_reg``
1      ``u_capture/u_sram_a1.u_ram``  ``fakeram_256x64``   256 x 64      ``u_capture.u_mbist``  ``u_capture.u_sram_a1.u_collar``  ``u_capture/u_sram_a1.fail_reg``
2      ``u_capture/u_sram_a2.u_ram``  ``fakeram_256x64``   256 x 64      ``u_capture.u_mbist``  ``u_capture.u_sram_a2.u_collar``  ``u_capture/u_sram_a2.fail_reg``
3      ``u_capture/u_sram_a3.u_ram``  ``fakeram_256x64``   256 x 64      ``u_capture.u_mbist``  ``u_capture.u_sram_a3.u_collar``  ``u_capture/u_sram_a3.fail_reg``
4      ``u_capture/u_sram_a4.u_ram``  ``fakeram_256x64``   256 x 64      ``u_capture.u_mbist``  ``u_capture.u_sram_a4.u_collar``  ``u_capture/u_sram_a4.fail_reg``
5      ``u_capture/u_sram_a5.u_ram``  ``fakeram_256x64``   256 x 64      ``u_capture.u_mbist``  ``u_capture.u_sram_a5.u_collar``  ``u_capture/u_sram_a5.fail_reg``
6      ``u_capture/u_sram_a6.u_ram``  ``fakeram_256x64``   256 x 64      ``u_capture.u_mbist``  ``u_capture.u_sram_a6.u_collar``  ``u_capture/u_sram_a6.fail_reg``
7      ``u_capture/u_sram_a7.u_ram``  ``fakeram_256x64``   256 x 64      ``u_capture.u_mbist``  ``u_capture.u_sram_a7.u_collar``  ``u_capture/u_sram_a7.fail_reg``
8      ``u_capture/u_sram_b0.u_ram``  ``fakeram_256x64``   256 x 64      ``u_capture.u_mbist``  ``u_capture.u_sram_b0.u_collar``  ``u_capture/u_sram_b0.fail_reg``
9      ``u_capture/u_sram_b1.u_ram``  ``fakeram_256x64``   256 x 64      ``u_capture.u_mbist``  ``u_capture.u_sram_b1.u_collar``  ``u_capture/u_sram_b1.fail_reg``
10     ``u_capture/u_sram_b2.u_ram``  ``fakeram_256x64``   256 x 64      ``u_capture.u_mbist``  ``u_capture.u_sram_b2.u_collar``  ``u_capture/u_sram_b2.fail_reg``
11     ``u_capture/u_sram_b3.u_ram``  ``fakeram_256x64``   256 x 64      ``u_capture.u_mbist``  ``u_capture.u_sram_b3.u_collar``  ``u_capture/u_sram_b3.fail_reg``
12     ``u_capture/u_sram_b4.u_ram``  ``fakeram_256x64``   256 x 64      ``u_capture.u_mbist``  ``u_capture.u_sram_b4.u_collar``  ``u_capture/u_sram_b4.fail_reg``
13     ``u_capture/u_sram_b5.u_ram``  ``fakeram_256x64``   256 x 64      ``u_capture.u_mbist``  ``u_capture.u_sram_b5.u_collar``  ``u_capture/u_sram_b5.fail_reg``
14     ``u_capture/u_sram_b6.u_ram``  ``fakeram_256x64``   256 x 64      ``u_capture.u_mbist``  ``u_capture.u_sram_b6.u_collar``  ``u_capture/u_sram_b6.fail_reg``
15     ``u_capture/u_sram_b7.u_ram``  ``fakeram_256x64``   256 x 64      ``u_capture.u_mbist``  ``u_capture.u_sram_b7.u_collar``  ``u_capture/u_sram_b7.fail_reg``
16     ``u_lane0/u_table0.u_ram``     ``fakeram7_64x256``  64 x 256      ``u_lane0.u_mbist``    ``u_lane0.u_table0.u_collar``     ``u_lane0/u_table0.fail_reg``
17     ``u_lane0/u_table1.u_ram``     ``fakeram7_64x256``  64 x 256      ``u_lane0.u_mbist``    ``u_lane0.u_table1.u_collar``     ``u_lane0/u_table1.fail_reg``
18     ``u_lane0/u_result0.u_ram``    ``fakeram7_64x28``   64 x 28       ``u_lane0.u_mbist``    ``u_lane0.u_result0.u_collar``    ``u_lane0/u_result0.fail_reg``
19     ``u_lane0/u_result1.u_ram``    ``fakeram7_64x28``   64 x 28       ``u_lane0.u_mbist``    ``u_lane0.u_result1.u_collar``    ``u_lane0/u_result1.fail_reg``
20     ``u_lane1/u_table0.u_ram``     ``fakeram7_64x256``  64 x 256      ``u_lane1.u_mbist``    ``u_lane1.u_table0.u_collar``     ``u_lane1/u_table0.fail_reg``
21     ``u_lane1/u_table1.u_ram``     ``fakeram7_64x256``  64 x 256      ``u_lane1.u_mbist``    ``u_lane1.u_table1.u_collar``     ``u_lane1/u_table1.fail_reg``
22     ``u_lane1/u_result0.u_ram``    ``fakeram7_64x28``   64 x 28       ``u_lane1.u_mbist``    ``u_lane1.u_result0.u_collar``    ``u_lane1/u_result0.fail_reg``
23     ``u_lane1/u_result1.u_ram``    ``fakeram7_64x28``   64 x 28       ``u_lane1.u_mbist``    ``u_lane1.u_result1.u_collar``    ``u_lane1/u_result1.fail_reg``
24     ``u_lane2/u_table0.u_ram``     ``fakeram7_64x256``  64 x 256      ``u_lane2.u_mbist``    ``u_lane2.u_table0.u_collar``     ``u_lane2/u_table0.fail_reg``
25     ``u_lane2/u_table1.u_ram``     ``fakeram7_64x256``  64 x 256      ``u_lane2.u_mbist``    ``u_lane2.u_table1.u_collar``     ``u_lane2/u_table1.fail_reg``
26     ``u_lane2/u_result0.u_ram``    ``fakeram7_64x28``   64 x 28       ``u_lane2.u_mbist``    ``u_lane2.u_result0.u_collar``    ``u_lane2/u_result0.fail_reg``
27     ``u_lane2/u_result1.u_ram``    ``fakeram7_64x28``   64 x 28       ``u_lane2.u_mbist``    ``u_lane2.u_result1.u_collar``    ``u_lane2/u_result1.fail_reg``
28     ``u_lane3/u_table0.u_ram``     ``fakeram7_64x256``  64 x 256      ``u_lane3.u_mbist``    ``u_lane3.u_table0.u_collar``     ``u_lane3/u_table0.fail_reg``
29     ``u_lane3/u_table1.u_ram``     ``fakeram7_64x256``  64 x 256      ``u_lane3.u_mbist``    ``u_lane3.u_table1.u_collar``     ``u_lane3/u_table1.fail_reg``
30     ``u_lane3/u_result0.u_ram``    ``fakeram7_64x28``   64 x 28       ``u_lane3.u_mbist``    ``u_lane3.u_result0.u_collar``    ``u_lane3/u_result0.fail_reg``
31     ``u_lane3/u_result1.u_ram``    ``fakeram7_64x28``   64 x 28       ``u_lane3.u_mbist``    ``u_lane3.u_result1.u_collar``    ``u_lane3/u_result1.fail_reg``
=====  =============================  ===================  ============  =====================  ================================  ================================

Registers
^^^^^^^^^

A march is started and read through these AXI4-Lite registers.

================  ======  ======================================================  ======================================================================================
Register          Offset  Bits                                                    Use
================  ======  ======================================================  ======================================================================================
``MBIST_CTRL``    0x014   [0]                                                     Write 1 to request a march
``STATUS``        0x008   [0] idle, [1] running, [2] done, [3] pass, [4] refused  Poll until running is 0, then read done and pass
``MBIST_CYCLES``  0x030   [31:0]                                                  Length of the last march in core cycles
``MBIST_SEL``     0x018   [4:0]                                                   Macro number whose result MBIST_RESULT shows
``MBIST_RESULT``  0x01C   [8] fail, [7:0] first failing address                   Result of the selected macro, at most 8 core cycles after the MBIST_SEL write response
================  ======  ======================================================  ======================================================================================

For a ``fakeram_256x64`` macro the address field holds bits [7:0]. For a
``fakeram7_64x256`` or ``fakeram7_64x28`` macro the address field holds bits
[5:0], and bits [7:6] read 0.

March elements
^^^^^^^^^^^^^^

Every controller runs the same March C- elements in this order, one operation
a cycle on every word, with a solid data background (all zeros or all ones).

=======  =============  =======================
Element  Address order  Operations on each word
=======  =============  =======================
0        up             w0
1        up             r0, w1
2        up             r1, w0
3        down           r0, w1
4        down           r1, w0
5        up             r0
=======  =============  =======================

That is 10 operations a word, so a controller takes 2,560 cycles on the
256-word macros and 640 cycles on the 64-word macros.

.. End of the MBIST map generated by scripts/mbist_map.py.

Length of a march
^^^^^^^^^^^^^^^^^

The capture's 256-word macros set the length, and the lanes' controllers
finish first and wait. ``MBIST_CYCLES`` counts from the accepted request to
the release of the links, so it holds the 8-cycle drain, 16 cycles before
the start, the capture's 2,560 operations with the pipeline to the
partitions and back, and 16 cycles each before and after ``mbist_en`` falls.
It read 2,626 cycles in the testbench's ``mbist`` run, on the RTL and on the
final netlists of all three levels (MBIST march run record), against the
limit of 6,000.

Running a march
^^^^^^^^^^^^^^^

A march tests all 32 macros at once with March C- at the core clock. It runs
only on an idle engine, so the links should be quiet and every result message
taken first. The host then works through these steps over AXI4-Lite:

#. Write 1 to ``MBIST_CTRL``.
#. Poll ``STATUS``. If ``refused`` is 1 with ``running`` 0, the engine was
   busy and nothing changed, so the request is repeated later.
#. Otherwise wait until ``running`` is 0 and ``done`` is 1. ``pass`` is 1
   when no macro failed, and ``MBIST_CYCLES`` gives the length of the march.
#. For each macro, write its number to ``MBIST_SEL`` and read
   ``MBIST_RESULT`` at least 8 core cycles after the write response.

While the march runs the engine holds ``fail_ready`` and ``cand_ready`` low.
After it, the engine takes dies and candidate sets again from an empty
datapath, and the die sequence number, the counters and the results are kept.
A core reset clears the results.

Hand-off views
--------------

Every level (``rse_top``, ``rse_capture``, ``rse_lane``) is handed off as the
files below, built by ``make handoff`` from a clean checkout. Chip integration
uses the top's files. The partitions' files are the abstracts from which the
top is built, and their constraints carry the port budgets of the Partition
interfaces.

===========  ========  ===================================================  ==========================
View         Format    File under ``build/``                                Make target
===========  ========  ===================================================  ==========================
Layout       GDS       ``LEVEL/9_final.gds``, the top with the partitions   ``gds-LEVEL``
                       merged
Abstract     LEF       ``LEVEL/views/LEVEL.lef``                            ``handoff``
Timing       Liberty   ``LEVEL/views/LEVEL_slow.lib``, ``_typical.lib``,    ``handoff``
                       ``_fast.lib``
Netlist      Verilog   ``LEVEL/9_final.v``, scan stitched                   ``finish-LEVEL``
Parasitics   SPEF      ``LEVEL/9_final_slow.spef``, ``_typical.spef``,      ``finish-LEVEL``
                       ``_fast.spef``
Constraints  SDC       ``LEVEL/9_final_func.sdc``, ``_mbist.sdc``,          ``handoff-LEVEL``
                       ``_shift.sdc``
Chain map    JSON      ``handoff/scan_chains.json`` and a text copy         ``chain-map``
===========  ========  ===================================================  ==========================

The kit's extraction rules hold one process corner, so the three SPEF files
of a level hold the same parasitics. The partitions' timing models are
written without input drivers, since the model would count the clock's
driver into every arc. The top's constraints have no such mode, so its
models are written in the functional mode, and each arc from an input
includes the BUFx4 driver that the constraints give every input. Each SDC
file stands alone: it sources no file and names only the level's ports,
pins and library cells.

Open items
----------

================================  ==============================================================
Item                              Status
================================  ==============================================================
Clock latency at the link port    Measured on top-21 (above), which gives SIGNOFF PASS, with the
registers                         port skew met at every corner. Top-21 stands on an older tree.
                                  The tree stage now gives the same database on every run, and
                                  the top built from it will be measured again.
Flat timing and port budgets      Hold at FF misses across the partitions' edges by up to
                                  12.0 ps in flat timing, and the top misses some of the
                                  partitions' port budgets (Partition interfaces).
================================  ==============================================================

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
other case.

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
Both               16 ``clk`` cycles    The AXI domain stays in reset for four more edges of
                                        ``s_axi_aclk`` after both are released.
=================  ===================  ===========================================================

Both resets are active low and are sampled on ``clk``, so ``clk`` must run
while either is asserted. Each can be asserted alone or together with the
other, and at power-up both can be asserted at once. The engine enters and
leaves reset within a few cycles of each change (Interface specification,
Resets).

Scan
----

In scan shift ``test_mode`` and ``scan_en`` are 1 and ``scan_clk`` runs at
100 MHz. Chain i runs from ``scan_in[i]`` to ``scan_out[i]`` and stays within
one level. Every chain is planned at fewer than 640 flops. The lengths are
taken from the stitched netlist of each level.

========  ====================  ======================  =========================
Chains    Level                 Partition chain ports   Length
========  ====================  ======================  =========================
0 to 10   Top (``rse_top``)     Top's own logic         From the stitched netlist
11 to 19  ``u_capture``         ``scan_in[0]`` to [8]   From the stitched netlist
20 to 26  ``u_lane0``           ``scan_in[0]`` to [6]   From the stitched netlist
27 to 33  ``u_lane1``           ``scan_in[0]`` to [6]   From the stitched netlist
34 to 40  ``u_lane2``           ``scan_in[0]`` to [6]   From the stitched netlist
41 to 47  ``u_lane3``           ``scan_in[0]`` to [6]   From the stitched netlist
========  ====================  ======================  =========================

Chain 11 + k is capture chain k, and chain 20 + 7L + k is chain k of lane L.
The capture has nine chains and the top eleven because the placed capture
holds about 5,700 scan flops, more than eight chains of 640 can take.

Memory BIST
-----------

Macro map
^^^^^^^^^

The engine holds 32 SRAM macros, each behind a collar. Macro numbers are the
values written to ``MBIST_SEL``. Each macro sits in a wrapper with instance
``u_ram`` inside it.

============  =============  ==========================================  ===================  ============
Macro number  Partition      Wrapper instance                            Macro                Words x bits
============  =============  ==========================================  ===================  ============
0 to 7        ``u_capture``  ``u_sram_a0`` to ``u_sram_a7`` (set A)      ``fakeram_256x64``   256 x 64
8 to 15       ``u_capture``  ``u_sram_b0`` to ``u_sram_b7`` (set B)      ``fakeram_256x64``   256 x 64
16 + 4L       ``u_laneL``    ``u_table0``                                ``fakeram7_64x256``  64 x 256
17 + 4L       ``u_laneL``    ``u_table1``                                ``fakeram7_64x256``  64 x 256
18 + 4L       ``u_laneL``    ``u_result0``                               ``fakeram7_64x28``   64 x 28
19 + 4L       ``u_laneL``    ``u_result1``                               ``fakeram7_64x28``   64 x 28
============  =============  ==========================================  ===================  ============

Capture macro k (k < 8) is the SRAM of slot k in set A and macro 8 + k the
SRAM of slot k in set B. For example, macro 29 is result SRAM 1 of lane 2
(``u_lane2/u_result1/u_ram``).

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
   Bit 8 is the fail flag and bits [7:0] the first failing address (6 bits,
   zero-extended, for lane macros).

While the march runs the engine holds ``fail_ready`` and ``cand_ready`` low.
After it, the engine takes dies and candidate sets again from an empty
datapath, and the die sequence number, the counters and the results are kept.
A core reset clears the results.

Hand-off views
--------------

Every level (``rse_top``, ``rse_capture``, ``rse_lane``) is handed off as the
views below, built by make from a clean checkout. Chip integration uses the
top's views. The partitions' views are the abstracts from which the top is
built.

===========  ================  =========================================================
View         Format            Contents
===========  ================  =========================================================
Layout       GDS               Full layout, with the partitions merged at the top
Abstract     LEF               Outline, pins and routing blockages
Timing       Liberty           Timing model at the slow and fast corners
Netlist      Verilog           Final gate-level netlist with scan stitched
Parasitics   SPEF              Extracted parasitics of the routed level
Constraints  SDC               One file per mode (func, mbist, shift)
===========  ================  =========================================================

Open items
----------

================================  ==============================================================
Item                              Status
================================  ==============================================================
Clock latency at the link port    Measured on top-21 (above), which gives SIGNOFF PASS, with the
registers                         port skew met at every corner. The top's tree stage is not
                                  repeatable from run to run, so a build from a clean checkout
                                  may move it by a few picoseconds.
Scan chain lengths                48 chains: 11 of 559 and 560 flops in the top, 9 of 635 and
                                  636 in the capture, 7 of 486 and 487 in each lane.
================================  ==============================================================

Trial placement
===============

Every level was synthesized and placed at full size on its floorplan from a
clean checkout with ``make place THREADS=8`` (trial-2, commit 406c02e, 17.7
minutes). The lane and the capture were placed first, their abstracts were
written from the placed databases, and the top placed them in the strip. The
pictures in ``pictures/`` are the flow's placement images, reduced in size
with ImageMagick.

Trial-1 (the top, before commit f865b5f) missed setup at 39 endpoints, all in
the REPAIRABLE counters::

  slack_ps   depth  startpoint                 endpoint
  -32.9      11     die_out_repairable_reg/QN  u_regs.repairable[2][28]_reg/D

The winner decode, the count enable and the 32-bit increment shared one
cycle. We registered the decode ahead of the increment. A first try of
trial-2 then stopped in the top's check_setup on eight registers that took the
lanes' constant MBIST result bits [7:6] and on the forwarded clock port; the
top now registers only the lane bits that carry information, and the check
leaves out the clock port (commit 406c02e).

Trial-2 figures, from ``build/LEVEL/reports/``:

============  =========  ===========  ===========  ==========  ========
Level         Cells      Utilization  Outline um   WNS (ps)    Scan flops
============  =========  ===========  ===========  ==========  ========
rse_lane      18,193     53.89%       98.7 x 120.2 +24.9       3,404
rse_capture   23,478     52.72%       241.5 x 120.2 +31.7      5,721
rse_top       19,848     79.23% (ch.) 707.3 x 143.6 +0.8       6,148
============  =========  ===========  ===========  ==========  ========

Worst paths::

  rse_lane     24.9  bc_thru_in[280] -> bc_thru_out[280]   (feedthrough bound 250 ps)
  rse_capture  31.7  mbist_sel[1] -> mbist_result[1]_reg/D (6 levels)
  rse_top       0.8  lane_weight_row[3]_reg/QN -> u_lane3/cfg_weight_row[3]

Global routing after placement reported no overflow in the lane (23.7% of
the resources used on M2 to M6) or in the capture (18.2%). The engine holds
116,098 cells as placed (four lanes, the capture and the top), against the
planned 120,000. The lane is below its 22,000-cell estimate with
NUM_CANDIDATES at 3, the largest accepted value, so the planned size stands
corrected rather than padded. The top's utilization is that of its channels.

Not run or not checked: clock trees, routing, hold, the fast corner, IR drop,
DRC and LVS, the scan stitch, the whole sign-off run, and requirement 8's SRAM
margin. The top's placement is by wire length (its timing-driven mode stops on
nets that cross the partitions) with timing repair afterwards. The top's
partition timing comes from abstracts of placed, not routed, partitions.

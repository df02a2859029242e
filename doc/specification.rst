Engine specification
====================

The repair-simulation engine takes the fail bitmap of one die at a time and
tries candidate repairs against it. Fail records stream in from the
fail-capture block to the south. The capture partition stores a die in one of
two SRAM sets and then broadcasts it, eight records a cycle, to four identical
remap-lane partitions. Each lane holds the spare rows and columns that its
three candidates assign to each bank, marks each record covered or residual
for each candidate, and adds up a weighted cost. The top picks the cheapest
candidate that leaves no residual fail and sends the verdict north to the
repair analyzer. While one die is scored the next is captured, and two dies
are in flight. The ASIC has four such engines, one per test-site group.

What is seen at the engine's ports and registers (record, table and result
formats, scoring rules, register map, MBIST and reset behaviour) is in the
Interface specification. The ports of the partitions, the broadcast word and
the cycle tables are in Partition interfaces. This document explains how the
engine is built and derives its sizes and margins. Figures marked as estimates
rest on the planned cell counts or on the kit's typical-only SRAM models, and
are replaced by measured figures as the runs are made.

Targets
-------

=====================================  ==========================================
Target                                 Value
=====================================  ==========================================
Core clock                             1.0 GHz at SS, 0.63 V, 100 C
Uncertainty                            30 ps setup, 8 ps hold
Sustained rate                         One full die per 320 cycles
Size as placed                         About 120,000 cells and 32 SRAM macros
SLVT cells                             At most 35% of the cells of each level
Static IR drop                         At most 3% per rail
SRAM path margin                       25 ps of setup slack beyond uncertainty
MBIST march                            All 32 macros at 1.0 GHz in under 6,000 cycles
Scan                                   At most 48 chains, each under 700 flops
Port budgets                           Interface specification, Timing at the ports
=====================================  ==========================================

Cells are counted as placed, before clock-tree synthesis, without tap, fill
and decap cells. The synthesized count is recorded beside it.

Levels and names
----------------

=====================  ===============  ==========================  ==============  ===================================
Level                  Module           Instances                   Cells           SRAMs
=====================  ===============  ==========================  ==============  ===================================
Top                    ``rse_top``      1                           13,000 (est.)   None of its own
Capture partition      ``rse_capture``  ``u_capture``               19,000 (est.)   16 x ``fakeram_256x64``
Remap-lane partition   ``rse_lane``     ``u_lane0`` to ``u_lane3``  22,000 (est.)   2 x ``fakeram7_64x256``,
                                        (west to east)              each            2 x ``fakeram7_64x28``
=====================  ===============  ==========================  ==============  ===================================

The lane is hardened once and placed four times. Its only size parameter is
``NUM_CANDIDATES`` in the package ``rse_pkg``, planned at 3 and acceptable at
2. It is set once, after the first synthesis, to the value whose placed cell
count comes nearest 22,000. If the design is still far from its planned size
with that setting, the planned size is corrected, and nothing is padded or cut
to reach it. Every other size in the engine is fixed.

Each level has its own sign-off configuration (``signoff/rse_top.toml``,
``signoff/rse_capture.toml``, ``signoff/rse_lane.toml``), each including the
level's locked limits file.

Data flow
---------

A fail-link beat carries up to eight records of one bank, and a die's beats
come in bank order. The capture packs the records as they arrive. Record n of
a die goes to slot SRAM n mod 8 of its set at address n div 8, so 2,048
records fill a set whatever the beat boundaries are. This needs a rotation of
each beat by the running record count on the write side. Reads then return
eight records in slot order with no further alignment. Beside the records the
capture keeps the die's bank-present mask, its error flags, and each bank's
first record number and record count. The count needs 12 bits, since one bank
can hold all 2,048 records of a die.

A beat lands in a two-entry buffer at the capture's edge, so that
``fail_ready`` comes straight from a register and the link still takes a beat
a cycle. The entries' 513-bit registers sit behind clock gates, whose clock is
taken early in the partition's tree, so ``fail_valid`` does not enter their
enables: an empty head loads the link every cycle, and so does a head that
leaves with no spare behind it, and the spare loads while it is empty behind a
head that stays. Only the entries' valid flags take ``fail_valid``. A word
loaded without a beat is never read, at the cost of the switching of the
link's idle data in the head. The registered ``fail_ready`` is low whenever
both entries are full, which the single enables rely on.

Faults in the input are flagged rather than trusted. Records past the 2,048th
are dropped and the die is flagged for overflow. A bank lower than an earlier
one, or a record of another bank within a beat, flags the die for order. Such
a record is kept in the run of the die's current bank (the highest bank seen
so far), and because its bank field differs from the run's bank it is never
covered. It counts as residual for all candidates. A flagged die is reported
as not repairable and is not counted.

A candidate set is ``64 * NUM_CANDIDATES`` table words (192 beats). The top's
candidate loader steers each beat to the west or east lane pair and sends it
as two 128-bit halves over two cycles. Each side takes one half a cycle, and
the link runs at one beat a cycle. The lane writes the table word when its
high half arrives.

Scoring is a pure comparison. A record is covered by a candidate when its row
equals one of the candidate's valid spare rows for the bank, or its column
equals a valid spare column. For example, a record in bank 5 at row 0x0123 and
column 0x045 is covered by a candidate whose bank 5 word holds a valid spare
row 0x0123, and that spare row then counts as used for bank 5. At the end of
each bank the lane writes a result word per candidate (residual count, rows
used, columns used) and adds ``weight_row * popcount(rows used) + weight_col *
popcount(columns used)`` to the candidate's cost.

The top's reduction picks the candidate with the lowest key ``{residual total
!= 0, cost}``, with ties going to the lower candidate index (lane times
``NUM_CANDIDATES`` plus candidate). The result message is a summary beat and
eight beats of the winner's result words, read back from the lanes' result
SRAMs.

Pipeline
--------

Broadcast
^^^^^^^^^

The broadcast sequencer in the capture reads the scoring set one row a cycle
and sends each bank's rows as a run. A row shared by two banks is sent once
for each bank, with only that bank's slots marked valid. Each run lasts at
least three cycles and a shorter one is padded with idle cycles. An empty die
is sent as one run of one row with no valid slot. It still produces final
costs and a result message.

The word leaves the capture from an output register at each end and is
registered once more in a station in the vertical channel beside each lane.
The inner lanes' stations take the capture's words directly. The outer lanes'
stations take the same words through a feedthrough across the inner lane,
never from the inner station, and all four lanes see a row on the same edge.
From the read address in the capture to the coverage flags in the farthest
lane takes 7 cycles (Partition interfaces, Broadcast timing along the strip).

Prefetch
^^^^^^^^

A lane holds an active and a shadow set of spare registers (720 flops each
with three candidates). Active scores the current run, and shadow is filled
with the next run's three table words. Active takes shadow on the edge at
which the run's first row enters the lane input register.

The prefetch command for the next run rides in the broadcast word three cycles
ahead of the current run's first row. The lane turns it into three table reads
on consecutive cycles, and the three words land in shadow on the copy edge and
on the two edges after it. This is why a run lasts at least three cycles, and
it also matches the table SRAM's limit of one read a cycle.

A die's first run is prefetched during the previous die's last run. The
sequencer can take the next die from the start of the current die's last run,
so the capture reports the next die as ready from then on. Its first prefetch
goes out as soon as the die is granted, and its first row follows six cycles
later or at the end of the current run, whichever is later. Six cycles are
what the lane's cycle table needs from a prefetch in the input register to the
third word in shadow (Partition interfaces, Prefetch rules).

Scoring and reduction
^^^^^^^^^^^^^^^^^^^^^

In the lane, the row and column hit vectors register one cycle after the input
register and the coverage flags one cycle later. At the end of each run the
lane writes the result words and adds the run's cost. After the die's last
result word it pulses ``lr_valid`` with the final costs and residual totals.
All four lanes do this on the same edge.

The top registers each lane's final costs near the lane and runs a pipelined
compare-select tree over the 12 candidates in four levels. The winner is
written into the winner queue at most 8 cycles after the final costs, and with
the result link idle the summary beat leaves in the next cycle. The result
words are then read from the winner's lane, two banks a beat, through a skid
buffer that absorbs ``res_ready`` back-pressure. Banks that the die does not
contain read as zero, using the bank-present mask that the capture handed over
when the die started scoring.

Die bookkeeping
^^^^^^^^^^^^^^^

Each die in flight has a parity, the die count modulo 2. It selects the
capture set, the table SRAM, the result SRAM and the weight copy in each lane,
and the winner-queue entry in the top. Parity starts at 0 in all units after a
core reset and after a march, which keeps the units in agreement.

The top's scheduler starts die k when the capture reports it ready (captured,
and the sequencer at the previous die's last run), its candidate set is in
every lane's table, and the winner-queue entry of its parity is free. Each
shared resource is released by a fixed event:

=====================  ============================================  ==============================================
Resource               Held by die or set k from                     Freed by
=====================  ============================================  ==============================================
Capture set k mod 2    First beat of die k                           The last read of die k
Table SRAM k mod 2     First beat of candidate set k                 Final costs (``lr_valid``) of die k
Result SRAM k mod 2    Scoring start of die k                        End of die k's result message
Weight copy k mod 2    First row of die k in the lane                First row of die k+2
Winner-queue entry     Scoring start of die k                        Acceptance of die k's ``res_last`` beat
=====================  ============================================  ==============================================

So candidate set j is accepted into table j mod 2 only after die j-2's final
costs. The weight copy per parity keeps the last run of a die from being
costed with the next die's weights, which the lanes latch when the next die's
first row arrives while the last run's cost is still being added.

The winner-queue entry is occupied from the die's scoring start and not only
from the winner write, because the scheduler stores the die's bank-present
mask, error flags and sequence number in it at the start. Otherwise die k+2
could start while die k is still in the pipeline and overwrite them. For
example, die k ends with a bank of about 250 rows and two empty dies follow
it. The second empty die is granted a few cycles after die k's last row has
left the capture, well before die k's final costs. The entry stays occupied
until ``res_last`` is accepted, because the readout still needs the mask.

Throughput
----------

A die's scoring time is the sum over its banks of the larger of 3 and the
bank's row count. The worst full die has 15 one-record banks and one bank of
2,033 records. The first 15 records share rows 0 and 1. Each small bank is one
row padded to 3 cycles, and the large bank spans rows 1 to 255. The die scores
in 15 x 3 + 255 = 300 cycles. A search over all splits of 2,048 or fewer
records among 16 banks finds no die that takes longer.

A gap opens between dies when the last run is shorter than the time from its
start to the next die's first row. That time is 13 cycles, the grant through
the top and the capture (7 cycles) and the six cycles of the prefetch. The
same die turned round (the 2,033-record bank first and the 15 one-record banks
last) also scores in 300 cycles but ends with a 3-cycle run, so it is followed
by a gap of 10 cycles. A die whose last run is 13 cycles or longer adds no
such gap.

Capture of the next die overlaps scoring and takes at most 270 beats, since
each of the 16 banks can leave at most 7 slots of its last beat empty
(256 + 14). A candidate set takes 192 cycles. A gap also opens when the next
die's capture, which can start only after the die before the current one has
been read, takes longer than the current die's scoring. Die k+1 goes into the
capture set of die k-1, which is freed by die k-1's last read shortly before
die k's first row, and its own first row comes about 20 cycles after its last
beat. A 270-beat die that follows a die that scores in 256 cycles thus starts
(sends its first row) about 285 cycles after it. For full dies two summaries
can therefore be up to 285 + 300 - 256 = 329 cycles apart, when the worst die
above follows a die of one bank.

The 320-cycle target is the sustained rate. With full dies the capture allows
a die every 285 cycles or better, and the scoring with its gaps one every 310
cycles or better, which the turned-round die sets, so both stay within the
target. The testbench's sustained workload measures the rate.

Memories and MBIST
------------------

Collars
^^^^^^^

Each SRAM sits in a wrapper that contains its collar. The collar's mux sits in
front of the registers that drive the SRAM's address, data, write and enable
pins, so no gate lies between a register and an SRAM pin. Its comparator reads
the macro's own data output in parallel with the functional register and keeps
a sticky fail flag and the first failing address. Set A and set B (and table 0
and 1, result 0 and 1) share their functional read registers, so a comparator
placed after those registers could not tell the two macros apart. Comparing at
each macro's own output avoids this.

Controller and march
^^^^^^^^^^^^^^^^^^^^

Each partition has one controller that runs March C- on all its collars in
parallel with a solid data background. March C- makes 10 operations per
address (a write, four read-write pairs and a final read), and each operation
takes one cycle on a single-port macro. The capture's 256-word macros set the
length at 10 x 256 = 2,560 cycles, while the lanes' 64-word macros finish
after 640. With the link hold, the two 16-cycle settle intervals and the
pipeline stages, a march takes 2,626 cycles (bench ``+test=mbist``) against
the limit of 6,000.

Sequencing from the top
^^^^^^^^^^^^^^^^^^^^^^^

A march is requested through ``MBIST_CTRL``. The top's MBIST sequencer first
holds ``fail_ready`` and ``cand_ready`` low, then waits until any beat
accepted in the meantime has reached the status, and only then tests for idle.
Idle means equal counts of dies and candidate sets accepted, both links at a
packet boundary and all results sent. Without the hold, a beat accepted in the
cycle of the request could be lost to the march. If the engine is not idle,
the links are released and the request is reported refused.

Otherwise the sequencer raises ``mbist_en`` to all partitions, waits 16
cycles, pulses ``mbist_start``, waits for all five ``mbist_done``, clears
``mbist_en``, waits 16 cycles and releases the links. Because ``mbist_en`` is
a constant in both timed modes, its own paths are not timed. The 16-cycle
intervals give it time to settle, and the testbench must check them with an
assertion. While ``mbist_en`` is high the datapaths are held in its reset
state. The die sequence number, the counters and the MBIST results survive the
march, and the datapath restarts empty with parity 0.

Macro numbering
^^^^^^^^^^^^^^^

Macros 0 to 15 are the capture's (set A in slot order, then set B), and lane L
holds macros 16 + 4L to 19 + 4L (table 0, table 1, result 0, result 1). The
integration notes give the full map.

Clocks, resets and modes
------------------------

Clocks
^^^^^^

================  ===========================================  ========  ============
Clock             Source                                       Period    Modes
================  ===========================================  ========  ============
``clk``           Port ``clk`` (west)                          1.0 ns    func, mbist
``axi_clk``       ``clk`` divided by 2 in the clock wrapper    2.0 ns    func, mbist
``s_axi_aclk``    ``axi_clk`` forwarded on the output port     2.0 ns    func, mbist
``scan_clk``      Port ``scan_clk`` (east)                     10 ns     shift
================  ===========================================  ========  ============

The clock wrapper (``u_clock``) sits in the middle of the north channel. The
functional clock from the west and the test clock from the east each travel
about 360 um to it, and the tree is rooted there and balanced against the
partitions' own insertion delays. With ``test_mode`` high the wrapper selects
``scan_clk`` for all registers and bypasses the divider.

The partitions stand the full height of the top's core, and above them only
M7, which runs north to south, is free for signals. A clock net whose driver
and sinks lie in different channels between partitions is therefore routed
down its channel, along the south or north channel and up again, while the
tree builder estimates a straight line across the partition. In the top-5
layout three such nets ran up to 263 um for a 138 um bounding box, which gave
their leaf buffers a 470 ps edge and caused the worst hold misses at the
top. The tree stage now gives each group of sinks that would be reached so
its own chain of BUFx12f repeaters along the channels' path, at most 120 um
apart, before the tree is balanced. In the top-6 layout no net of the
register tree runs more than 29 um beyond its bounding box, and no clock
leaf buffer misses the slew limit.

Each partition's clock pin is placed twice. The tree stage sets it from the
mean arrival of the top's registers on the partition's data pins less the
largest insertion in the partition's view, on the placement's wire estimate.
After global routing, with the clock wires drawn, a pin whose worst input
setup slack is negative and below that of its outputs gets BUFx4 delay
buffers in front of it, one at a time, while that levels the two. In the
top-7 layout this put the capture's pin 87 ps later at the slow corner, lane
2's 86 ps and lane 3's 74 ps.

The AXI4-Lite fabric is clocked by the forwarded ``s_axi_aclk`` and sees the
divider's phase at the boundary. No partition port is on the divided clock,
because AXI signals that cross into the core are registered in the top on
``clk`` first. A strobe from the AXI domain is qualified to exactly one
``clk`` cycle, and an event from the core domain is held until the AXI side
has seen it.

Resets
^^^^^^

``rst_n`` resets the core and ``s_axi_aresetn`` the AXI domain. Each passes a
two-flop synchronizer on ``clk``, and all registers are reset synchronously
because no ASAP7 scan flop has an asynchronous reset. The synchronized core
reset is pipelined through the top to each partition, which registers it once
on entry. The whole core then leaves reset on one edge. The divider stops only
while both resets are asserted, so a reset of one domain alone never stops the
other domain's clock.

Each reset alone leaves the other domain running. A core reset discards the
dies and sets in flight, and both neighbours restart their links at a packet
boundary. AXI writes during a core reset get SLVERR and reads are still
answered. An AXI reset alone returns the slave to idle while the core runs on.
No port accepts a transfer while the logic behind it is in reset. The
Interface specification, section Resets, gives the effect of each reset in
full.

Both resets must be held for at least 16 cycles of ``clk``. Entry and exit
each take the same few pipeline stages, and each core register sees the reset
for about as many edges as it was held (15 or more, allowing one cycle at the
synchronizer). The AXI reset is generated on ``clk`` and sampled by the AXI
registers, which then see at least seven edges of ``axi_clk``. One edge is
enough for a synchronous reset and the rest is margin.

Both resets at power-up need care. The divider is stopped while both are
asserted, so the AXI registers see no clock edge during the reset, and a
synchronizer that powers up at 1 would let the AXI domain start without ever
being reset. We therefore sample ``s_axi_aresetn`` on ``clk`` and keep the AXI
reset asserted until ``axi_clk`` has made four rising edges after the divider
restarts. Until then the AXI registers may hold their power-up values, so the
slave's ready, valid and response outputs are gated low and the core ignores
the write request, both by the AXI reset request, which is a register on
``clk``. The four-state reset simulation found both faults in an earlier
revision (a write taken from an unreset request, and handshake outputs unknown
for five cycles after the resets were released).

Modes
^^^^^

========  =============  ===========  ============  ==========================================
Mode      ``test_mode``  ``scan_en``  ``mbist_en``  Timed paths
========  =============  ===========  ============  ==========================================
func      0              0            0             Functional paths on ``clk`` and ``axi_clk``
mbist     0              0            1             Collar and controller paths on ``clk``
shift     1              Free         Free          Shift and capture paths on ``scan_clk``
========  =============  ===========  ============  ==========================================

Case analysis sets the constant values above. In shift ``scan_en`` is left
free, so the capture paths are timed at the test clock as well as the shift
paths. ``mbist_en`` is a register output in the top and a port of each
partition.

Floorplan
---------

Strip and channels
^^^^^^^^^^^^^^^^^^

The engine is a strip of about 720 x 144 um (5:1) between the fail-capture
block to the south and the repair analyzer to the north. The five partitions
stand in one row from west to east: lane 0, lane 1, capture, lane 2, lane 3.
Channels of 12 um lie between them and along all four edges. The west lanes
are placed mirrored (MY), and thus each lane faces the capture with its
broadcast inputs. Every outline is snapped to whole rows (0.27 um) and sites
(0.054 um), and the sizes below are rounded in the floorplan.

=============  ==============================================================================
Channel        Contents
=============  ==============================================================================
Vertical       Broadcast and table stations of the lane beside it
North          Clock wrapper at the middle, candidate side buses, reduction, winner queue,
               result link, counters
South          Scan, configuration and MBIST wiring, fail link crossing to the capture
West end       AXI4-Lite slave, registers, MBIST sequencer, reset synchronizers
=============  ==============================================================================

Slow and static wiring goes through the south channel to keep the north
channel for the result path.

Lane
^^^^

The lane is 105 x 120 um (estimate). In its own coordinates the capture-facing
edge is west and the far edge is east. The two table SRAMs are stacked on the
far edge with the two result SRAMs above them. Their pins, all on the macros'
west edges, face the logic.

Capture
^^^^^^^

The capture is 228 x 120 um (estimate). Set A fills the south row and set B
the north row, with slot k's two SRAMs in one column. The columns stand in
pairs whose pins face each other across a 22 um logic column, with 3 um at
each end. A middle band of about 32 um plus halos holds the input registers,
run tables and sequencer, with the output registers at its west and east ends.
The read data register of each slot sits beside its SRAM pair.

Pins
^^^^

===========  ====================  ====================================================================
Level        Edge                  Pins
===========  ====================  ====================================================================
Top          West                  ``clk``, ``rst_n``, ``s_axi_aresetn``, AXI4-Lite
Top          South                 Fail link
Top          North                 Candidate link, result link
Top          East                  ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
Lane         Capture-facing        ``bc_word``, ``bc_thru_in``, ``tw_word``, ``tw_thru_in``
Lane         Far                   ``bc_thru_out``, ``tw_thru_out``
Lane         North                 ``lr_*``, ``rr_*``, ``clk``
Lane         South                 Test, MBIST, ``cfg_weight_*``, ``rst_n``
Capture      West, east            ``bcw_word``, ``bce_word``
Capture      North                 ``cap_*``, ``sched_start``, ``link_hold``, ``clk``
Capture      South                 Fail link, test, MBIST, ``rst_n``
===========  ====================  ====================================================================

Pins on the west and east edges of a partition use M4 and M6. The lane's north
and south pins use M5 because a mirrored lane's M3 tracks do not line up with
the top's.

Routing and power
^^^^^^^^^^^^^^^^^

The partitions route to M6, with M5 and M6 straps and their supply pins on M6.
The M5 straps stand 5.4 um apart. The M6 straps stand 10.8 um apart in the
capture and 5.4 um apart in the lanes, where a pair crosses each result SRAM:
with 10.8 um, one result SRAM lay 6 um from the nearest M6 strap and its
current ran along 0.12 um M5 straps, which gave the lane 2.3% of drop at
sign-off. Over the lane's SRAM column at its east edge, a second set of M5
straps runs midway between the others, because with three M5 straps over
each result SRAM the M5-to-M6 via arrays there carried up to 1.9 mA each and
the lane dropped 1.1%. Partition pins keep 0.1 um from every strap and macro.

The top routes signals to M7 and has its supply pins on M9. In the channels,
M7 straps stand 5.4 um apart and drop via stacks onto the rails, one cut
wide: a stack as wide as the strap shut about ten M3 tracks under every strap
at every rail, and top-7's detailed routing left 56 M3 shorts against such
stacks in the channels. Over each
partition a block grid places M7 straps 2.7 um apart, with one pair
straddling the partition's centre line, joined to its M6 pins by via arrays
at the deck's 78 nm cut pitch. M8 and M9 straps, 2 um wide, stand 10.8 um
apart. The M8 pairs lie over the capture's M6 pin rows and an M9 pair
straddles its centre line, since the capture draws 135 mA, over half of the
die's current. The sign-off's drop analysis takes a partition's current from
its pins at its centre line. On the first grid (M8 and M9 21.6 um apart,
six cuts a via array, top-4) that gave 5.0% at the capture, mostly in the
few via arrays and the 10 um of M7 nearest that line. The drops of the two
levels add, so the 3% static IR-drop limit per rail is shared as 1% inside
each partition and 2% in the top. Each macro carries its full-rate access
power in the analysis (1.5 mW for ``fakeram_256x64``, 2.0 mW for
``fakeram7_64x256``, 0.4 mW for ``fakeram7_64x28``, all estimates), which also
covers a march, when all macros run at full rate. That is 24 mW in the capture
and 4.8 mW in each lane.

Sizes and margins
-----------------

Partition outlines
^^^^^^^^^^^^^^^^^^

We size each partition from its planned cell count at an average of 0.14 um2 a
cell, add 15% for growth through the clock tree and repair, add the macro
areas and divide by the target utilization (macros included).

=========  ===============  ===================  ===========  ============  ==============  ================
Partition  Cell area (um2)  Macro area (um2)     Total (um2)  Utilization   Area (um2)      Outline (um)
=========  ===============  ===================  ===========  ============  ==============  ================
Lane       3,542            3,288                6,830        54%           12,650          105 x 120
Capture    3,059            11,236               14,295       52%           27,490          228 x 120
=========  ===============  ===================  ===========  ============  ==============  ================

The figures in this table are the plan's estimates. The macro areas come from the kit's abstracts (``fakeram7_64x256`` 33.25 x 46.8 um,
``fakeram7_64x28`` 14.63 x 6.0 um, ``fakeram_256x64`` 16.72 x 42.0 um).

The capture's width is set by its macro columns. Eight 16.72 um columns, four
22 um logic columns and two 3 um ends take 227.76 um of the 228 um. Its height
holds two 42 um macro rows and the 32 um middle band, 116 um before halos. The
lane's height holds the two tables (93.6 um) and the two result SRAMs (12 um),
and its logic keeps about 72 um of the width beside the tables.

The floorplan now derives each outline from the synthesized cell area with
scan flops, 8% growth through repair and the target utilization, on a
partition height of 445 rows. The measured outlines, from the first full pass
(runs, First full pass), are these.

=========  ===================  ===============  ==================  ==================
Level      Outline (um)         Placed cells     Placed utilization  Final utilization
=========  ===================  ===============  ==================  ==================
Lane       98.712 x 120.150     18,188           53.9%               57.3%
Capture    241.542 x 120.150    23,685           52.6%               see runs
Top        707.292 x 143.640    see runs         channels only       channels only
=========  ===================  ===============  ==================  ==================

The strip is 4.92:1.

The floorplan aims each outline at its target with the cell area expected at
placement, so the utilization target is a placement figure. It is the area of
the placed standard cells, taps and macros over the core area, taken on the
database of the placement stage, where the cells are also counted as placed.
It must lie within one point of the target, 54% for the lane and 52% for the
capture. The final utilization adds the scan stitch, the clock tree and the
hold and repair buffers. It is recorded beside the placed figure and is not
held to the target.

Strip
^^^^^

Four lanes, the capture and six 12 um channels give 4 x 105 + 228 + 72 = 720
um, and one partition height with two channels gives 144 um. The ratio is
5.0:1.

Pin counts
^^^^^^^^^^

A lane's capture-facing edge carries ``bc_word`` (536), ``bc_thru_in`` (536),
``tw_word`` (137) and ``tw_thru_in`` (138), 1,347 pins in all. The 120 um edge
has 2,500 M4 tracks (0.048 um pitch) and 1,875 M6 tracks (0.064 um pitch).
Taking every second track as a usable pin slot gives about 2,190 slots. The
edge is then about 62% full. The capture's west and east edges carry 536
broadcast pins each, about 25% of the same slots.

North channel
^^^^^^^^^^^^^

The 12 um north channel has 250 M4 and 187 M6 tracks, 437 in all. The busiest
section lies above each half of the capture, between the station channel and
the middle. When the first three levels of the compare-select tree sit above
the inner lane of each pair, that section carries:

========================================================  =====
Wires                                                     Count
========================================================  =====
Candidate side bus (half-word, address and flags)         138
Pair winner (index, cost, residual total, valid, parity)  34
Result word of the pair's selected lane                   28
Result read request and lane select                       9
Other control and status                                  about 6
Total                                                     about 215
========================================================  =====

That is about half of the channel's tracks (estimate). Carrying all four
lanes' final costs and result words to the middle instead would put about 375
wires through the same section (2 x 86 cost wires, 2 x 28 result wires, the
request and the side bus), about 86% of the tracks. So the tree is split this
way. It still has four levels over the 12 candidates.

West-end signals
^^^^^^^^^^^^^^^^

``rst_n``, the MBIST controls, the weights and ``link_hold`` start at the west
end. Lane 3's south edge is about 650 um away, and a buffered wire of that
length takes about 460 to 620 ps flop to flop at the slow corner (estimate).
These signals are therefore registered twice in the top, at the west end and
at the middle, and reach all partitions through the same number of stages.
From the middle register to the farthest lane is about 300 um. The top's share
at the far lane is budgeted at about 500 ps of the period and the rest is left
to the lane.

Feedthroughs
^^^^^^^^^^^^

The outer lane's broadcast word leaves the capture's output register, crosses
a 12 um channel, runs across the inner lane on M4 and M6 (over the SRAMs on
M6) and crosses the next channel to the outer station, about 130 um in all.
Unbuffered it takes about 220 ps at the slow corner (estimate). The
feedthroughs ``bc_thru`` and ``tw_thru`` carry no logic, and a port-to-port
path inside the lane is otherwise timed only through the budgets at its two
ports. We therefore bound them with a maximum delay of about 250 ps inside the
lane, which the lane's flow buffers to and the top can count on. That leaves
about 720 ps of the cycle, after the 30 ps uncertainty, for the capture
register's clock-to-output delay, the two channel crossings and the station's
setup.

SRAM path margin
^^^^^^^^^^^^^^^^

Every SRAM input and output path must keep 25 ps of setup slack beyond the
uncertainty in functional mode, because the macro timing is itself an
estimate. The kit's models are typical-only (218 ps access and 50 ps setup),
and the constraints derate them by 10%. A read thus costs about 240 ps of the
cycle. A read path then has about 1,000 - 30 - 25 - 240 = 705 ps, less the
register's setup, for the wire and the set select, and an input path has about
1,000 - 30 - 25 - 55 = 890 ps, less the clock-to-output delay, for the wire
alone. Because the collar adds no gate on either side, meeting the margin is a
matter of placing the registers beside their macros.

SRAM hold
^^^^^^^^^

The macros' 50 ps hold time (55 ps derated) is long next to a register's
clock-to-output delay at the fast corner. The 3,584 SRAM inputs (74 per
capture macro, 264 per table, 36 per result SRAM) would need about two delay
cells each, about 7,200 cells. The plan was to clock the SRAMs about 30 ps
early instead. Taken one buffer level up the register tree, the SRAM clock
pins were reached through up to 80 um of wire and came out later than the
registers, not earlier, with a slow edge. Each SRAM now takes its clock from
the nearest leaf buffer of the register tree, like the registers around it,
and hold at its inputs is repaired with delay cells. In the routed lane 279
hold buffers drive an SRAM pin, far fewer than the estimate, because a
register's clock-to-output and the wire already cover most of the hold time.

Scan chains
^^^^^^^^^^^

The 48 chains run from a top ``scan_in`` to a top ``scan_out``, and each stays
within one level. We keep each chain under 640 flops, 60 below the limit of
700, to leave room for growth through repair. The first placement counted
6,148 scan flops in the top, 5,721 in the capture and 3,404 in each lane, so
the split is 11 chains in the top, 9 in the capture and 7 in each lane. Eight
capture chains would have held 716 each. The stitched netlists give 564 and
565 flops a chain in the top, 636 and 637 in the capture and 486 and 487 in a
lane (the chain map of the Integration notes). Every register is on
``scan_clk`` in shift mode. Chains 3 and 4 pass between the core registers
and the AXI registers, whose clocks are apart in the functional modes, so a
lock-up latch stands at each crossing.

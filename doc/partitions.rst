Partition interfaces
====================

The top instantiates one ``rse_capture`` (``u_capture``) and four ``rse_lane``
(``u_lane0`` to ``u_lane3``, west to east), each without parameter overrides.
Shared sizes and field positions are in the package ``rse_pkg``. Every
partition output listed here comes straight from a register unless it is
marked as a feedthrough. Cycle t means the interval after rising edge t of
``clk``; a signal presented in cycle t is registered at edge t+1.

Common ports
------------

================  =====  ======================  ================================================
Port              Dir    Width                   Function
================  =====  ======================  ================================================
``clk``           in     1                       Partition clock (``scan_clk`` in test mode)
``rst_n``         in     1                       Synchronous core reset, active low
``test_mode``     in     1                       Test mode, static
``scan_en``       in     1                       Scan shift enable
``scan_in``       in     9 capture, 7 lane       Chain inputs
``scan_out``      out    9 capture, 7 lane       Chain outputs, tied low until stitching
``mbist_en``      in     1                       MBIST owns the SRAMs; datapath held empty
``mbist_start``   in     1                       One-cycle pulse that starts a march
``mbist_done``    out    1                       March finished
``mbist_pass``    out    1                       No macro failed, valid with done
``mbist_sel``     in     4 capture, 2 lane       Macro selected for ``mbist_result``
``mbist_result``  out    9                       [8] fail, [7:0] first failing address
================  =====  ======================  ================================================

``rst_n`` arrives already synchronized and pipelined by the top. Each
partition registers it once on entry and resets all of its logic from that
register, so the top and every partition leave reset on the same edge.

While ``mbist_en`` is 1 the partition's datapath control is held in its reset
state (parity 0, every set and table free, no die in flight); the MBIST
results are kept. ``mbist_en`` rises at least 16 cycles before
``mbist_start`` and falls at least 16 cycles after the last ``mbist_done``.
``mbist_done`` is 0 after reset, rises when the march ends and stays 1 until
the next ``mbist_start``. ``mbist_result`` shows the macro that ``mbist_sel``
selected one cycle before in a lane and two cycles before in the capture,
which registers the selection on entry. Lane addresses are 6 bits, zero-extended.
Capture macro k is set A slot k for k < 8 and set B slot k - 8 otherwise.
Lane macro 0 and 1 are table SRAMs 0 and 1, 2 and 3 the result SRAMs 0 and 1.

Broadcast word
--------------

The capture drives one broadcast word a cycle from a register at each end,
``bcw_word`` (west) and ``bce_word`` (east), with equal contents. Each lane
receives it as ``bc_word`` from a station register in the top.

==========  ================  ===========================================================
Bits        Field             Meaning
==========  ================  ===========================================================
[511:0]     records           Slot k in bits [64k+63:64k], as stored
[519:512]   slot valid        Slot k holds a record of this row's bank run
[523:520]   bank              Bank of the run
[524]       bank first        First row of the run
[525]       bank last         Last row of the run
[526]       die first         First row of the die (with bank first)
[527]       die last          Last row of the die (with bank last)
[528]       parity            Die parity: capture set, table SRAM and result SRAM
[529]       valid             The word carries a row; 0 in an idle cycle
[530]       prefetch valid    A prefetch command rides in this word
[534:531]   prefetch bank     Bank to prefetch
[535]       prefetch parity   Table SRAM to prefetch from
==========  ================  ===========================================================

A die is sent as runs, one for each bank present, in bank order. A run is the
rows that hold the bank's records, each row sent with the slots of that bank
marked valid, so a row shared by two banks is sent once for each. A run lasts
at least three cycles; a shorter run is followed by idle cycles
(``valid`` = 0). An empty die is one run of one row with no slot valid, bank
0, marked bank first, bank last, die first and die last, padded to three
cycles.

Prefetch rules
--------------

Each run R is preceded by a prefetch command for R's bank and parity. Measured
at the lane input register (and so equally at the capture's output register),
with T_R the cycle of R's first row and P_R the cycle of its prefetch:

* ``T_R >= P_R + 6``,
* the next prefetch after P_R comes no earlier than ``T_R - 3`` and no earlier
  than ``P_R + 3``.

In steady flow the prefetch for the run after R rides in the word exactly
three cycles ahead of R's first row. When the next die is granted late, its
first prefetch goes out at once and its first row follows six cycles later.

The lane acts on this timing without checking it:

=======  ======================================================================
Cycle    Lane
=======  ======================================================================
P        Prefetch in the lane input register
P+1      Table address {bank, candidate 0} in the table SRAM's input register
P+2      Candidate 1 address; SRAM samples candidate 0
P+3      Candidate 0 word in shadow; candidate 2 address; SRAM samples candidate 1
P+4      Candidate 1 word in shadow; SRAM samples candidate 2
P+5      Candidate 2 word in shadow
T        Row with bank first enters the input register; active takes shadow on this edge
T+1      Row and column hit vectors registered
T+2      Coverage flags registered
=======  ======================================================================

With P = T - 3 for the next run, its words land in the shadow on the edge that
copies the current run into active and on the two edges after it.

Broadcast timing along the strip:

=====  ===================================================  ==============================
Edge   Register                                             Where
=====  ===================================================  ==============================
0      Read address                                         capture SRAM input registers
1      SRAM samples the address                             capture SRAMs
2      Read data after the set select                       capture, beside each SRAM pair
3      ``bcw_word``, ``bce_word``                           capture, west and east ends
4      Broadcast station                                    top, one per lane
5      Lane input register                                  lane
6      Hit vectors                                          lane
7      Coverage flags                                       lane
=====  ===================================================  ==============================

The inner lanes' stations take ``bcw_word`` and ``bce_word`` directly. The
outer lanes' stations take them through the inner lanes' feedthrough
(``bc_thru_in`` to ``bc_thru_out``), never from the inner stations, so every
lane sees the same edge numbers.

Capture partition
-----------------

================  =====  =====  ==========================================================
Port              Dir    Width  Function
================  =====  =====  ==========================================================
``fail_valid``    in     1      Fail link, from the top's port
``fail_ready``    out    1      Fail link, to the top's port
``fail_last``     in     1      Fail link
``fail_data``     in     512    Fail link
``link_hold``     in     1      Hold ``fail_ready`` low
``cap_ready``     out    1      The next die to score is captured and can start
``cap_mask``      out    16     Bank-present mask of that die
``cap_err``       out    2      [0] overflow, [1] order, of that die
``sched_start``   in     1      One-cycle pulse: start scoring that die
``bcw_word``      out    536    Broadcast word, west end
``bce_word``      out    536    Broadcast word, east end
================  =====  =====  ==========================================================

The capture writes dies alternately into set A (parity 0) and set B
(parity 1), starting with set A after reset and after a march. Record n of a
die goes to slot SRAM n mod 8 of its set at address n div 8. It accepts one
beat a cycle, and takes a new die into a set only after the last read of that
set's previous die. ``fail_ready`` is low in every cycle from the second cycle
after ``link_hold`` is presented high.

``cap_ready``, ``cap_mask`` and ``cap_err`` describe the die in the set that
scores next, and hold while ``cap_ready`` is 1. ``cap_ready`` is 1 when that
die is fully captured and the sequencer can take it, which it can from the
start of the current die's last run, so that the next die's first prefetch can
ride in the current die's last run. The top presents ``sched_start`` in a
cycle in which it sees ``cap_ready`` high, and leaves at least four cycles
between two starts. ``cap_ready`` is low from the second cycle after a start
until the following die is ready.

Remap-lane partition
--------------------

===================  =====  =======================  ===================================================
Port                 Dir    Width                    Function
===================  =====  =======================  ===================================================
``bc_word``          in     536                      Broadcast word from the lane's station
``bc_thru_in``       in     536                      Broadcast word for the outer lane
``bc_thru_out``      out    536                      Feedthrough of ``bc_thru_in``, no register
``tw_word``          in     137                      Table write word from the lane's station
``tw_thru_in``       in     138                      Table write word for the outer lane
``tw_thru_out``      out    138                      Feedthrough of ``tw_thru_in``, no register
``cfg_weight_row``   in     8                        Row weight
``cfg_weight_col``   in     8                        Column weight
``lr_valid``         out    1                        Final costs of a die, one-cycle pulse
``lr_parity``        out    1                        Parity of that die
``lr_cost``          out    16 x NUM_CANDIDATES      Candidate c's cost in bits [16c+15:16c]
``lr_resid``         out    12 x NUM_CANDIDATES      Candidate c's residual total in [12c+11:12c]
``rr_valid``         in     1                        Result read request
``rr_parity``        in     1                        Result SRAM to read
``rr_addr``          in     6                        {bank, candidate}
``rr_data``          out    28                       Result word
===================  =====  =======================  ===================================================

Table write word (``tw_word``; ``tw_thru`` adds bit 137):

==========  ============  ======================================================
Bits        Field         Meaning
==========  ============  ======================================================
[127:0]     data          Half of a table word
[133:128]   address       {bank, candidate}
[134]       half          0: bits [127:0] of the word, 1: bits [255:128]
[135]       parity        Table SRAM to write
[136]       valid         The word carries data
[137]       outer         ``tw_thru`` only: for the outer lane of the pair
==========  ============  ======================================================

A table word arrives as its low half and then its high half, for the same
address, in two cycles that need not be adjacent; the lane writes the whole
word when the high half arrives. A word presented in cycle t can be read by a
prefetch that is in the lane input register in cycle t+4 or later. The top
writes a table only when no die of that parity is being scored.

The lane keeps an active and a shadow set of spare registers and latches the
weights into a copy for the die's parity when a row with die first enters the
input register. At the end of each run it writes one result word for each
candidate to result SRAM ``parity`` at address {bank, candidate} and adds the
run's weighted cost, using the weight copy of the run's parity. After the
die's last result word has been written, it pulses ``lr_valid`` with the
die's costs and residual totals. A read presented at the ``rr`` port in a
cycle after ``lr_valid`` returns the die's final words: for a read presented
in cycle t, ``rr_data`` holds the word in cycle t+3 and keeps it until the
next read returns. The top reads a result SRAM only between a die's
``lr_valid`` and the end of its result message, and no die of the same
parity scores in that time.

The feedthroughs carry no logic. They are bounded by a maximum delay inside
the lane.

Top-side timing of partition ports
----------------------------------

Signals that the top sends from its west end (``rst_n``, ``mbist_*``,
``cfg_weight_*``, ``link_hold``) are registered twice in the top on their way,
and reach every partition through the same number of stages. The winner queue
entry of a parity is occupied from the start of a die's scoring until its
``res_last`` beat is accepted, and the scheduler starts no die whose entry is
occupied.

Port budgets
------------

Each partition is signed off alone, against budgets at its pins that count
from the mean clock arrival over its own registers (the SRAMs left out). Its
constraints place every port in a group and give the group one input or
output delay. The tables below give those budgets in the functional modes
(func and mbist, which have the same ones), each with the reason that the
constraints state for it, and beside them what the flat timing of the whole
engine measures at the pins of every copy.

The figures come from top-21: the flat run on the sign-off outputs of
top-21 (``build/signoff/rse_top_21``), lane l5 and capture c7, in func mode at
SS and FF. For a lane the worst of the four copies is given, and the copy is
named for a miss and for the feedthrough. A latest figure counts from the copy's late mean and an earliest
one from its early mean, so that the derate on the tree that both share
cancels. An input's latest arrival is read at the first cells inside the
partition and its earliest at the top's driver, so that the pin's own time
lies between them. For an output the figure is what the top needs beyond the
pin, in the terms of an output delay: a latest figure of 300 ps means that
the top's paths from the pin take 300 ps of the period, setup included, and
an earliest figure of -20 ps means that the top's registers need the value
held 20 ps past the copy's mean. A margin is what is left of the budget, and a
negative one is a budget that the top does not meet.

Remap lane (``rse_lane``):

.. list-table::
   :header-rows: 1
   :widths: 13 10 30 12 12 12 12

   * - Group
     - Budget (ps)
     - Derivation
     - SS latest (margin)
     - SS earliest (margin)
     - FF latest (margin)
     - FF earliest (margin)
   * - Station inputs (``bc_word``, ``tw_word``)
     - in 200, min 20
     - The station's clock-to-output (70), a buffer and up to 60 um of
       channel wire (60) and the skew between the trees (30) come to 160,
       rounded up. The minimum is 20 of the 35 ps fastest clock-to-output of
       a top register, leaving 15 for skew.
     - 406.5 (-206.5, u_lane0)
     - 2.0 (-18.0, u_lane2)
     - 211.5 (-11.5, u_lane0)
     - -12.4 (-32.4, u_lane2)
   * - Far inputs (``rst_n``, ``mbist_*``, ``cfg_weight_*``, ``rr_*``)
     - in 500, min 20
     - The top's last register sits mid-strip, up to 350 um from the far
       lane, and its clock-to-output (70), 350 um of buffered wire at about
       1 ps/um and skew (30) come to 450, rounded up. The minimum is as for
       the station inputs.
     - 535.4 (-35.4, u_lane2)
     - 29.1 (9.1)
     - 369.5 (130.5)
     - 0.7 (-19.3, u_lane3)
   * - Far outputs (``lr_*``, ``rr_data``, ``mbist_done``, ``mbist_pass``,
       ``mbist_result``)
     - out 500, min 0
     - The final costs, result reads and MBIST results get the far inputs'
       share, which leaves the top room to gather all four lanes mid-strip.
     - 561.5 (-61.5, u_lane3)
     - 27.5 (27.5)
     - 400.3 (99.7)
     - -0.2 (-0.2, u_lane0)
   * - Test inputs (``test_mode``, ``scan_en``, ``scan_in``)
     - in 400, min 0
     - 40% of the period. Outside shift the top bounds these pins by 5.9 ns
       from the clock's edge and times no hold on them, so no earliest
       arrival is measured.
     - -384.8 (784.8)
     - not timed
     - -157.2 (557.2)
     - not timed
   * - Test outputs (``scan_out``)
     - out 400, min 0
     - 40% of the period.
     - -4213.6 (4613.6)
     - 1322.7 (1322.7)
     - -4390.3 (4790.3)
     - 838.3 (838.3)
   * - Feedthroughs (``bc_thru``, ``tw_thru``)
     - 250 inside, pin to pin
     - The outer lane's words cross this lane without a register, and of
       that cycle 250 is given to the lane and the rest to clock-to-output,
       the two 12 um channels, setup and skew.
     - 227.5 (22.5, u_lane2)
     - 56.7
     - 152.7 (97.3)
     - 33.1
   * - Driver
     - ``BUFx4_ASAP7_75t_R`` on every input
     - The constraints state no reason for this cell.
     - slew 303.6 (u_lane1)
     -
     - slew 235.4 (u_lane1)
     -
   * - Load
     - 4 fF on every output
     - The constraints state no reason for this load.
     - slew 206.2 (u_lane0)
     -
     - slew 96.1 (u_lane0)
     -

The feedthrough pins carry zero delays from the clock's edge, so the bound is
all inside the lane. The flat figure for a feedthrough is its delay from the
top's driver before the input to the top's loads beyond the output, both
wires included. Only the inner lanes (``u_lane1``, ``u_lane2``) carry words
through, and the outer lanes' feedthrough inputs are constant. The driver and load rows give
the worst slew on the partition's side of a pin, at the first cells for an
input and at the partition's driver for an output.

Capture (``rse_capture``):

.. list-table::
   :header-rows: 1
   :widths: 13 10 30 12 12 12 12

   * - Group
     - Budget (ps)
     - Derivation
     - SS latest (margin)
     - SS earliest (margin)
     - FF latest (margin)
     - FF earliest (margin)
   * - Fail inputs (``fail_valid``, ``fail_last``, ``fail_data``)
     - in 450, min 0
     - The engine's pins stand in the south edge right below the capture's,
       and their own budget of 400 and up to 50 um across the south channel
       give 450.
     - 592.8 (-142.8)
     - 83.1 (83.1)
     - 502.6 (-52.6)
     - 50.3 (50.3)
   * - Fail output (``fail_ready``)
     - out 450, min 0
     - As for the fail inputs.
     - 301.0 (149.0)
     - 84.3 (84.3)
     - 323.0 (127.0)
     - 33.8 (33.8)
   * - Far inputs (``rst_n``, ``mbist_*``, ``link_hold``, ``sched_start``)
     - in 500, min 20
     - These come from the top's last register mid-strip or from the north
       channel, and the lanes' rule (70, 350 um of wire and 30, rounded up)
       is kept although the capture stands nearer. The minimum is as in the
       lane.
     - 497.4 (2.6)
     - 52.6 (32.6)
     - 353.7 (146.3)
     - 22.0 (2.0)
   * - Far outputs (``cap_*``, ``mbist_done``, ``mbist_pass``,
       ``mbist_result``)
     - out 500, min 0
     - The lanes' rule, as for the far inputs.
     - 480.9 (19.1)
     - 27.9 (27.9)
     - 264.5 (235.5)
     - 13.8 (13.8)
   * - Broadcast outputs (``bcw_word``, ``bce_word``)
     - out 400, min 0
     - Each end's word reaches the outer station through the inner lane,
       which takes 250 inside the lane, about 40 for two 12 um channels, 40
       of station setup and 30 of skew, so 400 is left outside.
     - 261.0 (139.0)
     - -37.5 (-37.5)
     - 157.0 (243.0)
     - -45.1 (-45.1)
   * - Test inputs (``test_mode``, ``scan_en``, ``scan_in``)
     - in 400, min 0
     - 40% of the period, and not timed for hold outside shift, as in the
       lane.
     - -814.4 (1214.4)
     - not timed
     - -488.9 (888.9)
     - not timed
   * - Test outputs (``scan_out``)
     - out 400, min 0
     - 40% of the period.
     - -4654.3 (5054.3)
     - 1462.7 (1462.7)
     - -4712.7 (5112.7)
     - 934.0 (934.0)
   * - Driver
     - ``BUFx4_ASAP7_75t_R`` on every input
     - The constraints state no reason for this cell.
     - slew 213.9
     -
     - slew 144.3
     -
   * - Load
     - 4 fF on every output
     - The constraints state no reason for this load.
     - slew 221.4
     -
     - slew 99.2
     -

The output minimum of 0 is the one that both partitions' budget procedure
gives every output, with no derivation of its own. In shift every pin of both
partitions has 4,000 ps (40% of the 10 ns shift period) and the minima stay as
above. There the top misses the late budget of the test pins, by up to
1,243 ps on a lane's ``scan_en`` and 797 ps on its ``scan_out`` at SS (680 and
266 ps in the capture), and of the capture's fail inputs by 193 ps, since the
top gives its own test and fail ports 4,000 ps outside before its wires to the
partitions. The test pins' hold is timed in shift, with at least 59 ps left,
and the other earliest figures are those of func.

The flat timing script (``scripts/flat_timing.py``) gives each missed budget
a MISS line in its session's report and judges the budgets apart from the
slack, with a verdict of their own. On top-21 that verdict is FAIL, with 65
misses over the six sessions of the engine.

On top-21 the top meets neither the lanes' station, far-input and far-output
budgets nor the capture's fail-input and broadcast budgets. The worst late
misses on the station and fail inputs come from the top's hold buffers on
those nets (12 in a row before ``u_lane0/bc_word[294]``, 6 before
``u_capture/fail_data[235]``), and those of ``mbist_start`` into lane 2 and
``mbist_result`` out of lane 3 from the distance to the top's registers. Flat
setup still passes on all of them. The early misses fall on the same
partitions and directions as the flat run's hold misses at FF. The top's data
reach a lane as early as 12 ps before its mean, 32 ps sooner than the 20 ps
minimum allows, and the stations need the capture's words held up to 45 ps
past the capture's mean, where its budget allows none. The words for the outer
lanes reach their stations through an inner lane's feedthrough, which adds as
little as 33 ps at FF and has no minimum of its own.

The constraints handed off with each level, one file per mode
(``build/<level>/9_final_func.sdc``, ``9_final_mbist.sdc`` and
``9_final_shift.sdc``), are written by the timer from the final database. Each
stands alone: it sources no file and reads no variable, and names only the
level's ports and pins and library cells.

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
``scan_out``      out    8 capture, 7 lane       Chain outputs, tied low until stitching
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

Interface specification
=======================

The engine ``rse_top`` has four links, one AXI4-Lite slave and a test port.
Everything below is seen at the top's ports. All link signals are sampled on
the rising edge of ``clk``; AXI4-Lite signals on the rising edge of the
forwarded clock ``s_axi_aclk``.

Ports
-----

=================  =====  =====  =======================================================
Port               Dir    Width  Function
=================  =====  =====  =======================================================
``clk``            in     1      Core clock, 1.0 GHz
``rst_n``          in     1      Core reset, active low
``s_axi_aresetn``  in     1      AXI4-Lite reset, active low
``s_axi_aclk``     out    1      AXI4-Lite clock, ``clk`` divided by 2
``s_axi_awvalid``  in     1      Write address valid
``s_axi_awready``  out    1      Write address ready
``s_axi_awaddr``   in     12     Write byte address
``s_axi_wvalid``   in     1      Write data valid
``s_axi_wready``   out    1      Write data ready
``s_axi_wdata``    in     32     Write data
``s_axi_wstrb``    in     4      Write byte strobes
``s_axi_bvalid``   out    1      Write response valid
``s_axi_bready``   in     1      Write response ready
``s_axi_bresp``    out    2      Write response
``s_axi_arvalid``  in     1      Read address valid
``s_axi_arready``  out    1      Read address ready
``s_axi_araddr``   in     12     Read byte address
``s_axi_rvalid``   out    1      Read data valid
``s_axi_rready``   in     1      Read data ready
``s_axi_rdata``    out    32     Read data
``s_axi_rresp``    out    2      Read response
``fail_valid``     in     1      Fail beat valid
``fail_ready``     out    1      Fail beat accepted when both are high
``fail_last``      in     1      Last beat of a die
``fail_data``      in     512    Eight fail records, slot k in bits [64k+63:64k]
``cand_valid``     in     1      Candidate beat valid
``cand_ready``     out    1      Candidate beat accepted when both are high
``cand_last``      in     1      Last beat of a candidate set
``cand_data``      in     256    One table word
``res_valid``      out    1      Result beat valid
``res_ready``      in     1      Result beat accepted when both are high
``res_last``       out    1      Last beat of a die's result message
``res_data``       out    64     Summary beat or two result words
``scan_clk``       in     1      Test clock, 100 MHz in scan shift
``test_mode``      in     1      Selects ``scan_clk`` as the clock of every register
``scan_en``        in     1      Shift enable of every scan chain
``scan_in``        in     48     Scan chain inputs
``scan_out``       out    48     Scan chain outputs
=================  =====  =====  =======================================================

Every link follows the usual valid/ready rules. A sender holds its data stable
while valid is high and ready is low, and never waits for ready before raising
valid. The engine raises ready without waiting for valid.

Fail link
---------

A fail record is 64 bits.

==========  ========  ================================================
Bits        Field     Meaning
==========  ========  ================================================
[63:60]     bank      Memory bank, 0 to 15
[59:44]     row       Failing row address
[43:32]     column    Failing column address
[31:0]      IO mask   Failing data bits; zero marks an empty slot
==========  ========  ================================================

A beat carries eight slots. A die is a sequence of beats that ends with
``fail_last``. The first non-empty slot of a beat gives the beat's bank. Beats
of a die come in non-decreasing bank order, and one beat holds records of one
bank. Empty slots may stand anywhere in a beat and are dropped. A beat with no
record is allowed and adds nothing, so a die with no fails is one beat of empty
slots with ``fail_last``.

Records are numbered in arrival order, slot 0 first within a beat. A die holds
at most 2,048 records. Records after the 2,048th are discarded up to
``fail_last``, and the die is flagged for overflow.

A die is flagged for order when a beat's bank is lower than the bank of an
earlier beat of the die, or when a beat holds a record of a bank other than
the beat's bank. Such a beat's records are kept in the run of the die's
current bank (the highest beat bank seen so far). A record whose bank differs
from the run's bank is never covered and counts as residual for every
candidate, in that run's result word. One whose bank equals the run's bank is
scored as usual. Beats after the 2,048th record still set the order flag.

Candidate link
--------------

A candidate set holds one table word per bank and candidate for every lane,
``64 * NUM_CANDIDATES`` beats (192 with three candidates). ``cand_last`` marks
the set's last beat. Beat n of a set carries the word of

* side ``s = n mod 2`` (0 for the west lanes 0 and 1, 1 for the east lanes 2 and 3),
* ``m = n div 2``, candidate ``c = m mod NUM_CANDIDATES``,
* ``q = m div NUM_CANDIDATES``, lane ``2s + (q mod 2)``, bank ``q div 2``.

So beats alternate between the west and east lane pairs, and each lane
receives its words in bank order. The candidate index of lane L, candidate c
is ``L * NUM_CANDIDATES + c``. With three candidates the first beats are
lane 0 bank 0 candidates 0 (beat 0), lane 2 bank 0 candidate 0 (beat 1),
lane 0 bank 0 candidate 1 (beat 2), and beat 6 is lane 1 bank 0 candidate 0.

==========  ===================  ======================================================
Bits        Field                Meaning
==========  ===================  ======================================================
[127:0]     spare rows           Spare row i in bits [16i+15:16i], i = 0 to 7
[223:128]   spare columns        Spare column i in bits [128+12i+11:128+12i]
[231:224]   row valid            Bit i validates spare row i
[239:232]   column valid         Bit i validates spare column i
[255:240]   unused               Ignored; the engine stores zeros
==========  ===================  ======================================================

A set whose ``cand_last`` comes before beat ``64 * NUM_CANDIDATES - 1``, or
that runs past it, is flagged for set length. A short set leaves the rest of
its table unwritten (words of an earlier set remain), and every beat that it
sent is written. After a short set of odd length, the next set's first beat
can wait one cycle in the engine, which ``cand_ready`` may show. A long set's
extra beats are accepted and discarded up to ``cand_last``. The k-th die on the fail link
since reset is scored with the k-th candidate set.

Scoring
-------

A record is covered by a candidate when its bank equals the run's bank and
its row equals a valid spare row, or its column equals a valid spare column,
of that candidate's word for the bank. Otherwise it is residual. A spare is
used when it covers at least one record of the bank. The cost of a candidate
over a die is the sum over the banks present of
``weight_row * popcount(rows used) + weight_col * popcount(columns used)``.
It is at most 65,280 and is reported in 16 bits. The residual total is the
number of residual records of the die, at most 2,048, in 12 bits.

The winner is the candidate with the lowest key ``{residual total != 0, cost}``.
Equal keys go to the lower candidate index. The die is repairable when the
winner's residual total is zero and the die has no error flag. The weights
that score a die are the ``WEIGHTS`` register's value at one moment between
the acceptance of the die's last beat and its summary. A die is scored with
one value throughout; a write while a die is in flight applies to that die or
to the next, never to part of one.

Result link
-----------

Each die sends one message of nine beats, the summary first, in the order the
dies were accepted. ``res_last`` marks beat 8.

Summary beat (beat 0):

==========  =================  ===================================================
Bits        Field              Meaning
==========  =================  ===================================================
[15:0]      cost               Winner's cost
[27:16]     residual           Winner's residual total
[31:28]     winner             Winner's candidate index, 0 to 11
[47:32]     banks              Bank-present mask, the banks that have a run of kept records
[48]        repairable         1 when the die is repairable
[49]        overflow           More than 2,048 records
[50]        order              Banks out of order or mixed in a beat
[51]        set length         Candidate set of the wrong length
[63:52]     sequence           Die sequence number, from 0 after core reset, wrapping at 4,096
==========  =================  ===================================================

Beats 1 to 8 carry the winner's result words for banks ``2i`` in [27:0] and
``2i+1`` in [59:32], for i = beat - 1. The other bits are zero. A bank that
the die does not contain reads as zero.

==========  ================  ===================================================
Bits        Field             Meaning
==========  ================  ===================================================
[27:16]     residual count    Residual records of the bank
[15:8]      rows used         Bit i: spare row i used
[7:0]       columns used      Bit i: spare column i used
==========  ================  ===================================================

With the result link idle, a die's summary beat leaves at most 8 cycles after
the lanes' final costs. Back-pressure on ``res_ready`` holds the message
without loss.

Registers
---------

Every register is 32 bits and lives in the core clock domain. The AXI side
reads them over a synchronous path (the AXI clock is derived from the core
clock), so reads never wait on the core, also during a core reset. Writes are applied
in the core domain before the write response is sent. An address not in the
table gets DECERR, for reads and writes, also during a core reset. Every other
write while the core is in reset gets SLVERR and changes nothing. Address bits
[1:0] are ignored. Writes to read-only registers are ignored with OKAY, and a
read of ``MBIST_CTRL`` or ``COUNT_CLEAR`` returns 0 with OKAY. Bits that the
table does not list read 0 and ignore writes. Byte strobes apply to every
writable field.

=======  ================  ======  ===============================================================
Offset   Name              Access  Fields
=======  ================  ======  ===============================================================
0x000    ``ID``            RO      0x52534531
0x004    ``CONFIG``        RO      [3:0] NUM_CANDIDATES, [7:4] lanes (4), [15:8] candidates (12)
0x008    ``STATUS``        RO      [0] idle, [1] MBIST running, [2] MBIST done, [3] MBIST pass,
                                   [4] MBIST refused
0x010    ``WEIGHTS``       RW      [7:0] weight_row (reset 1), [15:8] weight_col (reset 1)
0x014    ``MBIST_CTRL``    WO      [0] write 1 to request a march
0x018    ``MBIST_SEL``     RW      [4:0] macro number for ``MBIST_RESULT`` (reset 0)
0x01C    ``MBIST_RESULT``  RO      [7:0] first failing address, [8] fail, for the selected macro
0x020    ``COUNT_CLEAR``   WO      [0] write 1 to clear the repairable-die counters
0x024    ``DIES_IN``       RO      Dies accepted on the fail link
0x028    ``SETS_IN``       RO      Candidate sets accepted
0x02C    ``DIES_OUT``      RO      Result messages completed
0x030    ``MBIST_CYCLES``  RO      Length in core cycles of the last march that ran to its end,
                                   0 after a core reset
0x040    ``REPAIRABLE0``   RO      Repairable dies won by candidate 0; candidate i at 0x040 + 4i,
                                   up to 0x06C
=======  ================  ======  ===============================================================

``STATUS.idle`` is 1 when equal numbers of dies and candidate sets have been
accepted, both links are at a packet boundary, and every result message has
been sent. A die or a candidate set is accepted, and counted, when its last
beat is accepted. ``DIES_OUT`` and ``REPAIRABLE*`` count a die when its
``res_last`` beat is accepted. The counters ``DIES_IN``, ``SETS_IN``,
``DIES_OUT`` and ``REPAIRABLE*`` are 32 bits and wrap. A core reset clears
them, and a march keeps them. ``COUNT_CLEAR`` clears only the ``REPAIRABLE*``
counters, on the ``clk`` edge that raises the write's ``s_axi_bvalid``. A die
whose ``res_last`` beat is accepted no earlier than two cycles before that edge
is counted after the clear, so the counter reads 1. One accepted earlier is
cleared with the rest.

``MBIST_RESULT`` shows the selected macro's result at most 8 core cycles after
the ``MBIST_SEL`` write's response. The address field reads 0 for a macro that
passed, and a lane macro's 6-bit address is zero-extended. Macro numbers are 0 to 7 for the capture's
set A (slot order), 8 to 15 for set B, and ``16 + 4L + k`` for lane L with
k = 0 and 1 for table SRAMs 0 and 1, k = 2 and 3 for result SRAMs 0 and 1.

Memory BIST
-----------

A write of 1 to ``MBIST_CTRL[0]`` requests a march. The write clears
``STATUS.done`` and ``STATUS.refused`` and sets ``STATUS.running`` before its
response is sent, and ``STATUS.running`` stays 1 until the request is refused
or the march ends, so software polls ``STATUS`` until ``running`` is 0. The
engine first holds
``fail_ready`` and ``cand_ready`` low, waits until beats already accepted have
reached the status registers, and then tests for idle. If it is not idle, it
releases the links, sets ``STATUS.refused``, clears ``STATUS.running`` and
changes nothing else. If it is
idle, it runs March C- with a solid data background on all 32 macros at once, and
records for each macro whether it failed and the address of its first failing
read. It then sets ``STATUS.done``, and ``STATUS.pass`` when no macro failed,
clears ``STATUS.running`` and releases the links. ``cand_ready`` then rises at
most 1 cycle and ``fail_ready`` at most 4 cycles of ``clk`` after
``STATUS.running`` falls. ``MBIST_CYCLES`` counts from the accepted request to
the release. A request while ``STATUS.running`` is 1 is ignored.

After a march the datapath restarts empty. The die sequence number, the
counters, the MBIST results, ``WEIGHTS`` and ``MBIST_SEL`` are kept. Die
parity (which SRAM set and table a die uses) restarts at 0 in every unit.
Because the march starts only when idle, no die or candidate set is lost.

Resets
------

``rst_n`` resets the core domain and ``s_axi_aresetn`` the AXI domain. Each
passes a synchronizer, and logic is reset synchronously. Both must be held low
for at least 16 cycles of ``clk``.

==================  ==========================================================================
Reset               Effect
==================  ==========================================================================
``rst_n`` alone     Dies and candidate sets in flight are discarded. ``fail_ready``,
                    ``cand_ready`` and ``res_valid`` are low while the core is in reset.
                    Counters, sequence number, MBIST results, ``MBIST_CYCLES``,
                    ``WEIGHTS`` and ``MBIST_SEL`` return to their reset values. AXI
                    writes to the registers get SLVERR. Reads are answered, and
                    ``STATUS`` reads 0. ``s_axi_aclk`` keeps running. Both neighbours
                    restart their links at a packet boundary.
``s_axi_aresetn``   The AXI slave returns to idle with no response pending; the core runs on.
alone               ``s_axi_aclk`` keeps running.
both                ``s_axi_aclk`` stops while both are asserted. It is held low from at
                    most 8 cycles of ``clk`` after both are sampled low, and its next
                    rising edge comes 3 cycles after either is sampled high. The AXI
                    domain stays in reset for at least four rising edges of
                    ``s_axi_aclk`` after the restart, so it always starts in a known
                    state.
==================  ==========================================================================

The core domain enters reset at most 8 cycles of ``clk`` after ``rst_n`` is
sampled low and leaves it at most 8 cycles after ``rst_n`` is sampled high,
on one edge in every partition. ``fail_ready``, ``cand_ready`` and
``res_valid`` are low from the cycle in which the core enters reset until it
has left it. A beat accepted before the core enters reset is discarded with
the rest of its die. The AXI domain likewise enters reset at most 8 cycles of
``clk`` after ``s_axi_aresetn`` is sampled low, and its ready and valid
outputs are low while it is in reset. It leaves reset, and its ready outputs
rise, at most 8 cycles after ``s_axi_aresetn`` is sampled high if
``s_axi_aclk`` did not stop. If it did, the AXI domain first waits until the
divider has run for eight cycles, and leaves reset at most 15 cycles after
``s_axi_aresetn`` is sampled high.

Timing at the ports
-------------------

Link inputs arrive 400 ps after the clock edge, with ``res_ready`` at 450 ps.
``fail_ready`` and ``cand_ready`` must be valid 400 ps before the next edge,
and the result outputs 450 ps before it. AXI4-Lite signals are budgeted at
1,000 ps of the 2 ns period of ``s_axi_aclk``. In scan shift every port is
budgeted at 40% of the 10 ns period. The minimum delay is 0 everywhere. All
budgets count from the mean clock arrival at the port registers, which the
integration notes give for each corner as the neighbours' balancing target.

Scan
----

``test_mode`` high selects ``scan_clk`` for every register and bypasses the
AXI clock divider. There are 48 chains from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 10 lie in the top, 11 to 19 in the capture partition, and
20 + 7L to 26 + 7L in lane L. The chain map gives each chain's length.

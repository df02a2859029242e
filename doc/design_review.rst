Design review
=============

The engine's plan was reviewed against its requirements by working concrete
cases through it. Each row below is a fault shown with a failing case. The fix
is part of the Engine specification, the Interface specification or
Partition interfaces.

The "Covered by" column names the test or run that covers each row. Each
entry was checked against the testbench's source, the case generator and the
vectors it wrote, and the logs of the 12 runs on the RTL, which all pass. A
bench run is named only where its stimulus reaches the failing case and one
of its checks would catch the fault. In most rows that check is the
comparison of every result beat with the reference model. Bench runs are
named by their ``+test`` plusarg, the two random runs by their case
(``random1`` and ``random2``), and die numbers count from 0 within a case.
Layout and sign-off items name the sign-off runs of the run records (lane
l5, capture c7, top top-21) and the item of their reports that was read.
Where a run covers part of a row, the cell says which part, and what nothing
covers is marked open.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 34 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A one-beat bank carries the prefetch for the next bank, whose table
       words land after the copy into active, so candidates 1 and 2 score it
       with stale spares. Padding each bank instead pushes the worst die to
       316 to 337 cycles.
     - Serious
     - The prefetch for the next run rides three cycles ahead of the current
       run's first row with its own parity, and every run lasts at least three
       cycles.
     - ``banks`` (twelve dies of 16 one-record banks, each won by a different
       candidate), ``workload`` (three worst dies back to back). The
       320-cycle limit is checked on the average of dies 4 to 23 and on
       every gap between consecutive summaries from die 1 on, so one slow
       worst die is caught
   * - DR-02
     - A die's first bank is never prefetched and is scored with the previous
       die's last bank or with reset contents.
     - Serious
     - The first run is prefetched during the previous die's last run, or at
       once when the die is granted late.
     - ``banks`` (the first die after reset, in which candidate 0 alone
       covers all 16 one-record banks, bank 0 included), ``resets`` (the
       first dies after a core reset and after both resets start in bank
       0), and dies whose first and last banks differ in ``workload`` and
       the random runs
   * - DR-03
     - Partly empty beats at bank ends let a full die need up to 270 beats,
       and beat 257 wraps onto address 0.
     - Serious
     - Records are packed (record n to SRAM n mod 8, address n div 8) with a
       12-bit first record and count per bank. Records past 2,048 are dropped
       and flagged.
     - ``overflow`` (2,048 records in 270 beats, then 2,049 records
       followed by a normal die)
   * - DR-04
     - Collars comparing after a register shared by set A and set B (or by
       the two tables, or the two result SRAMs) test or report only half of
       the macros.
     - Serious
     - Each collar compares its own macro's output into a sticky flag and a
       first-address register.
     - ``mbist_fault`` (set-B macro 3 and lane 2 table 1 each fail at their
       own address while every other macro passes, then set-A macro 1,
       set-B macro 5, lane 0 table 1 and lane 3 result 0 at the complementary
       addresses, so every address bit is reported as 0 and as 1),
       ``mbist`` (march length below 6,000 cycles). Every macro that passes
       must read 0 in both fields of ``MBIST_RESULT``. Both runs also pass
       on the final netlists of all three levels together (MBIST march
       run record)
   * - DR-05
     - A second die finishing while the first die's result message is still
       being sent, or held by ``res_ready``, overwrites the first winner.
     - Serious
     - A two-entry winner queue, one entry per parity, and a skid buffer on
       the readout.
     - ``backpressure`` (pairs of one-record dies with ``res_ready`` low in
       30% of cycles, then ``res_ready`` held low for 640 cycles under full
       dies)
   * - DR-06
     - A march or a core reset with a candidate set accepted ahead of its die
       drops the set, and every later die is paired with the wrong set.
     - Serious
     - A march starts only when idle, otherwise it is refused. The sequence
       number, counters and MBIST results survive it. After a core reset
       both links restart at a packet boundary.
     - ``march`` (refused at beat 100, with a result held and with one set
       ahead, and the dies after each refusal checked), ``resets`` (core
       reset in mid-traffic)
   * - DR-07
     - Candidate set j overwrites table j mod 2 while die j-2 still reads it.
     - Serious
     - Set j is accepted only after die j-2's final costs. ``cand_last``
       closes a set and a wrong length is flagged.
     - ``workload`` (both senders flat out), ``overflow`` (sets of 191, 193
       and 100 beats)
   * - DR-08
     - The only bank-present mask is the capture's, which die k+2 overwrites
       before die k's readout, so absent banks read stale words.
     - Serious
     - The mask and error flags go to the top at scoring start and wait with
       the winner.
     - ``banks`` (all-bank dies 33 and 37, each followed two dies later by
       an empty or a one-bank die, no back-pressure), ``backpressure``
       (all-bank dies 22 and 26, each followed two dies later by a one-bank
       die, with ``res_ready`` low in 40% of cycles) and ``random1`` (dies 13
       and 24, ``res_ready`` low in 15% of cycles). ``random2`` holds no such
       pair
   * - DR-09
     - Banks out of order or mixed within a beat give a clean verdict.
     - Serious
     - Both are flagged, the stray records count as residual, and the die is
       reported not repairable and not counted.
     - ``banks`` (bank sequences 5, 3, 5 and 2, 9, 9, 1, 12, and two beats
       that each hold two banks, with flags, residuals and counters
       checked)
   * - DR-10
     - An empty die sends nothing through a run-driven sequencer, so no
       final costs or result ever come.
     - Serious
     - An empty die is sent as one row with no valid slot, marked first and
       last.
     - ``banks`` (eight empty dies back to back, and an empty die between
       two full dies)
   * - DR-11
     - A synchronous core reset stops ``axi_clk``, so the AXI domain can be
       neither reset nor served during it.
     - Serious
     - The divider stops only while both resets are asserted. Each reset's
       effect, minimum length and release are specified, and the core leaves
       reset on one edge.
     - ``resets`` (each reset alone in mid-traffic with an access right
       after it, both from a random point, and each kind in each of the
       first ten cycles of a ``WEIGHTS`` write, at the 16-cycle minimum)
   * - DR-12
     - Scan capture paths are timed in no mode, although bypassing the
       divider in test mode moves the AXI registers' clock by about 40 ps.
     - Serious
     - Shift mode leaves ``scan_en`` free, so capture paths are timed there.
     - Sign-off timing in shift mode, which leaves ``scan_en`` free: setup
       and hold pass at every corner in l5, c7 and top-21 (hold at FF +5.9,
       +5.9 and +0.13 ps). Open: flat timing across the levels misses hold at
       FF by 12.0 ps in shift as in the other modes (Eleventh pass)
   * - DR-13
     - Eight 16.72 um macros and four 24 um columns need 229.8 um in 228 um,
       with no room for halos.
     - Serious
     - 22 um logic columns, 3 um ends and a 32 um middle band plus halos,
       re-derived after synthesis.
     - The capture's sign-off c7 (placement legal, no macro outside the die,
       off the grid or overlapping) and ``scripts/check_floorplan.py`` on the
       capture's scan-stage database (keep-outs and macro grid, 0 misses)
   * - DR-14
     - The test clock enters east and its mux sits west, about 1 ns of
       insertion at the slow corner and hold misses on the east chains.
     - Minor
     - The clock wrapper sits in the middle of the strip.
     - Top-21 sign-off in shift mode: hold +0.13 ps at FF, ``scan_clk`` skew
       at the port registers 0.211 ns at SS (at most 0.5). The place of the
       wrapper itself is not checked by any script
   * - DR-15
     - About 5,400 top flops on 8 chains come close to the 700-flop limit.
     - Minor
     - 11 chains in the top, 9 in the capture and 7 per lane, each under
       640 flops, set from the flop counts of the first placement.
     - ``scripts/check_floorplan.py`` at each level's scan stage (top 11
       chains of at most 565 flops, capture 9 of at most 637, lane 7 of at
       most 487, 0 misses), and the scan shift simulation through all 48
       chains of the top-21 netlist (Eleventh pass)
   * - DR-16
     - Weights written mid-die mix two weightings, and an AXI strobe lasts
       two core cycles.
     - Minor
     - Weights are latched per die, strobes last one core cycle, and core
       events are held until the AXI side has seen them.
     - ``weights`` (writes inside a die, between dies, at a first beat and
       at a summary, and clears while dies complete). Open: the one-cycle
       strobe, because the bench accepts either count for a die that
       completes during a clear
   * - DR-17
     - The SRAMs' 55 ps derated hold needs about two delay cells per input,
       about 7,000 cells.
     - Minor
     - Clock the SRAMs about 30 ps early and count the remaining hold cells.
       Taken one level up the tree the SRAM clock came out late, so the SRAMs
       hang on the nearest leaf and hold is repaired with delay cells (279
       driving SRAM pins in the routed lane).
     - Sign-off hold at FF in every mode: l5 +5.9 ps, c7 +5.9 ps, top-21
       +0.13 ps. The count of 279 delay cells at SRAM pins is from the first
       full pass and was not taken again
   * - DR-18
     - The size of the spare sets, whether empty slots mark spares, how used
       spares are counted, which slot gives a beat's bank, and the counter
       widths and wrap are left open.
     - Minor
     - Each spare set is 720 flops, empty slots never mark a spare, used
       spares are masks counted by popcount, and the first non-empty slot
       gives the bank. The counter rules are in the Interface specification.
     - Every run, for empty slots (filled with records that would hit a
       spare) and popcount costs, and ``banks`` and the random runs for the
       first non-empty slot. ``banks`` also sends twelve dies of one row
       shared by two banks at every split point, each won by a different
       candidate whose words hold spares equal to the other bank's rows and
       columns, so a slot that is not valid in its run must never mark a
       spare. The lane's final netlist (l5) holds 720 active and 720
       shadow spare flip-flops. Open: counter wrap and a read meeting an
       increment
   * - DR-19
     - Every macro runs at full rate during a march.
     - Minor
     - None needed, because every macro already carries its full-rate power
       in the IR-drop analysis.
     - Sign-off static IR drop with each macro at its full-rate estimate:
       l5 0.77% and c7 0.91% (at most 1%), top-21 1.47% (at most 2%). Whether
       the top's analysis carries the SRAM currents through the partitions'
       views was not checked
   * - DR-20
     - The plan sizes synthesis plus 15% growth (138,000 cells) against a
       target counted as placed (120,000).
     - Minor
     - Cells are counted as placed before the clock tree, without tap, fill
       and decap cells, and ``NUM_CANDIDATES`` is chosen against that count.
       A size still off is corrected in the specification, not padded or cut.
     - Trial placement record (trial-2: 116,098 cells as placed over the
       four lanes, the capture and the top)
   * - DR-21
     - The plan gives no partition port budgets. The west end to lane 3
       (about 650 um) takes 460 to 620 ps, and the feedthrough about 220 ps
       unbuffered.
     - Minor
     - West-end signals are registered twice in the top and budgeted at
       about 500 ps at the far lane. The feedthroughs get a maximum delay of
       about 250 ps inside the lane.
     - Sign-off l5 and c7 with these port budgets and the feedthrough bound
       in their configurations. Open: flat timing across the levels on l5,
       c7 and top-21 passes setup in every mode but misses hold at FF by
       12.0 ps, on the capture's outputs (Eleventh pass)
   * - DR-22
     - 120 um and 144 um are not whole rows and 105 um and 228 um are not
       whole sites. A mirrored lane's M3 tracks miss the top's.
     - Minor
     - Every outline is snapped to rows and sites, and the lane's north and
       south pins go on M5.
     - ``scripts/check_floorplan.py`` at each level's scan stage (outline
       in whole rows and sites, lane pins north and south on M5, 0 misses)
       and the early sign-off runs in CI, which passed on the commits of
       the Eleventh pass

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 34 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - Both resets asserted at power-up stop the divider, so the AXI domain
       sees no edge and may never be reset when its synchronizer powers up
       at 1.
     - Serious
     - ``s_axi_aresetn`` is sampled on ``clk``, and the AXI reset is held
       until four edges of ``axi_clk`` after the divider restarts.
     - ``resets`` (both resets at power-up, then a first read of ``ID``),
       and every run checks that no AXI4-Lite handshake is raised on the
       first three edges of ``s_axi_aclk`` after power-up. The RTL runs
       start every flop at 0. A synchronizer that powers up at 1 is reached
       by top-21's gate-level runs of every bench run from all ones, which
       pass
   * - S-2
     - A winner-queue entry looks free while its die is still in the
       pipeline. A die ending with a 250-row bank and two empty dies after it
       lets the second empty die overwrite the first die's mask.
     - Serious
     - The entry is occupied from scoring start until ``res_last`` is
       accepted.
     - ``banks`` (a die ending in a 2,000-record bank, then two empty
       dies)
   * - S-3
     - A fail beat accepted in the cycle in which a march starts is lost.
     - Serious
     - The sequencer holds both links, lets accepted beats reach the status,
       then tests for idle, and otherwise releases the links and reports the
       request refused.
     - ``march`` (twelve dies released 6 to 17 cycles after a request on an
       idle engine, which must give both outcomes). A request that runs
       must see no beat of its die before the march ends, and a refused one
       must follow a beat of it and leave ``STATUS.pass`` and
       ``MBIST_CYCLES`` unchanged. ``STATUS.done`` after a refusal is not
       checked, because the Interface specification clears it with the
       request and the Integration notes keep it
   * - S-4
     - After a march the die parity can differ between the capture, the
       lanes and the top.
     - Serious
     - Parity restarts at 0 in every unit after a march and after a reset.
     - ``march`` (five dies, a march, then more dies), ``mbist`` and
       ``mbist_fault`` (one die before the march)
   * - S-5
     - The last bank of a die can be costed with the next die's weights,
       latched when its first row arrives.
     - Serious
     - Each lane keeps one weight copy per parity.
     - ``weights`` (a write between two back-to-back full dies and others
       at first beats). A die costed with two weightings matches neither
       expected message
   * - S-6
     - The link I/O budgets count from the clock latency at the port
       registers, which has no agreed value, so the neighbours cannot balance
       their clocks to it.
     - Serious
     - A minimum and maximum clock latency at the link port registers for
       each corner, used in the I/O constraints, checked at sign-off and
       given in the integration notes.
     - Top-21 sign-off port skew: the link port registers lie within 0.042,
       0.037 and 0.034 ns of the mean at SS, TT and FF (at most 0.05). The
       Integration notes give the latencies. Whether the I/O constraints
       take them was not checked

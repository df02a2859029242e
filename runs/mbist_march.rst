MBIST march
===========

This record shows the march passing on the RTL and on the final netlists,
and a faulty macro of each kind reported with its first failing address. No
RTL changed. The netlists are the ones that the lane l5, the capture c7 and
the top top-21 sign-off runs read (equal byte for byte).

RTL
---

The testbench's ``mbist`` and ``mbist_fault`` runs on the RTL in Verilator
(``scripts/run_bench.sh``, all 12 runs pass)::

  PASS   0.05 s  +test=mbist        FIGURE mbist_cycles 2626 FIGURE mbist_cycles_bench 2630
  PASS   0.29 s  +test=mbist_fault

``MBIST_CYCLES`` reads 2,626. The bench's own count, from the request's
write response to the read of ``STATUS`` that shows the march done, is 2,630.

Final netlists
--------------

``scripts/mbist_gates.py`` (new) runs the bench in Icarus on the top's,
the capture's and the lane's final netlists at once, so the capture and all
four lanes are gates, with the testbench's SRAM models and zero-delay cells
written from the kit's TT Liberty files::

  python3 scripts/mbist_gates.py --netlist rse_top=TOP21/9_final.v --start random
  python3 scripts/mbist_gates.py --netlist rse_top=TOP21/9_final.v --start ones

(``TOP21`` is the database folder of the top-21 sign-off run, and the
partitions' netlists are those under ``build/``.) Both runs pass from a
random and from an all-ones power-up of every flip-flop and latch, at one
thread each:

=================  ======  ======  =======  =========
Run                Start   Result  Cycles   Wall time
=================  ======  ======  =======  =========
``mbist``          random  pass    10,723   215 s
``mbist_fault``    random  pass    12,402   487 s
``mbist``          ones    pass    10,723   237 s
``mbist_fault``    ones    pass    12,402   434 s
``mbist``          x       fail    2,042    79 s
=================  ======  ======  =======  =========

``MBIST_CYCLES`` reads 2,626 on the netlists as on the RTL. A cycle takes
about 20 ms, and the march alone about a minute. The faults of
``mbist_fault`` and what the netlists reported, from random and from ones
alike::

  fault in macro 11 (u_capture u_sram_b3): bit 17 stuck at 1 at address 0x5a
  fault in macro 25 (u_lane2 u_table1): bit 200 stuck at 0 at address 0x2c
  macro 11: MBIST_RESULT 15a, first failing address 0x5a
  macro 25: MBIST_RESULT 12c, first failing address 0x2c
  marched 32 macros: 2 failed as injected, 30 passed
  ...
  macro 1: MBIST_RESULT 1a5, first failing address 0xa5
  macro 13: MBIST_RESULT 13c, first failing address 0x3c
  macro 17: MBIST_RESULT 113, first failing address 0x13
  macro 30: MBIST_RESULT 12a, first failing address 0x2a
  marched 32 macros: 4 failed as injected, 28 passed
  marched 32 macros: 0 failed as injected, 32 passed

=====  ===============================  ==================  =============
Macro  Instance (final netlist)         Fault               First failing
=====  ===============================  ==================  =============
11     ``u_capture/u_sram_b3.u_ram``    bit 17 at 1, 0x5A   0x5A
25     ``u_lane2/u_table1.u_ram``       bit 200 at 0, 0x2C  0x2C
1      ``u_capture/u_sram_a1.u_ram``    bit 40 at 0, 0xA5   0xA5
13     ``u_capture/u_sram_b5.u_ram``    bit 5 at 1, 0x3C    0x3C
17     ``u_lane0/u_table1.u_ram``       bit 3 at 1, 0x13    0x13
30     ``u_lane3/u_result0.u_ram``      bit 27 at 0, 0x2A   0x2A
=====  ===============================  ==================  =============

So each partition kind has a faulty macro reported alone with its first
failing address: capture SRAMs in both sets, table SRAMs of lanes 0 and 2
and a result SRAM of lane 3. Every other macro read 0 in both fields after
each march, and the third march, with no fault, passed on all 32. The
printed addresses of the faults in these logs carry eight digits, since the
bench printed them from an integer; the bench now prints two.

What it took
------------

The first build stopped in Icarus on the bench, which then compiled only in
Verilator: assignments to the fault package's variables through its name, a
``case`` on a string, a string in a conditional expression and a variable
used before its declaration. The bench now imports the fault package and
uses an ``if`` chain, and behaves as before in Verilator (12 of 12 runs).

The next try ran but failed ``mbist_fault`` at cycle 266, in the first
die's summary, with the set-length flag set and winner 7 for 1::

  BENCH FAIL case mbist_pre die 0 beat 0: expected 0000108041000000a , got 0000808047000000a

The RTL, elaborated by Yosys as the four-state simulation does, failed the
same way in Icarus, so the netlists were not the cause. The bench has no
``timescale`` of its own (Verilator takes 1ns/1ps from its command line),
and Icarus gave it seconds, which rounds its delays to whole seconds: the
clock period became 2 s and the inputs were driven on the clock edge instead
of 0.4 of a period after it. The script now puts the bench's timescale from
the design description first. The ``mbist`` run had passed with the wrong
timescale as well.

Icarus also starts every register at x. From x, with the timescale
right, the first die still never came out: at scoring start the capture's
broadcast valid bit (``bcw_word[529]``) turned x, and with it ``res_valid``
and the lanes' costs. The RTL elaborated by Yosys passes ``mbist_fault``
from x in Icarus, so we take this for the gates' pessimism on registers
that have no reset. It was not traced to a cell. The script therefore gives
every state bit of the cells a power-up value (``--start``, random by
default), as the Verilator runs and silicon have.

Not run
-------

- The ten other bench runs on the netlists of all levels together. Sign-off
  runs all twelve on each level's netlist with the other levels in RTL
  (gatesim in l5, c7 and top-21, from three random starts and all ones).
- Any timing in these runs: the cells have no delay.
- A pass from x (above, failed and not traced).

The script fails as it should on a bad input: ``--run "+test=mbist
+watchdog=500"`` gives ``BENCH FAIL watchdog: no finish after 500 cycles``
and ``GATES FAIL``, and a missing netlist gives ``GATES FAIL rse_lane:
netlist ... not found``.

Runs
====

Each row is one run of the flow. Placed figures use estimated parasitics and
ideal clocks at the slow corner. Routed figures are on extracted parasitics:
WNS and TNS at the slow corner, hold at the fast corner, DRC as the detailed
router's markers (sign-off's KLayout markers are given in the records).

=======  ===========  ==========  ========  ========  =========  ===========  =======  ===========================
Run      Level        Stage       WNS (ps)  TNS (ps)  Hold (ps)  GR overflow  DRC      Cells (area um2)
=======  ===========  ==========  ========  ========  =========  ===========  =======  ===========================
trial-1  rse_top      placement   -32.9     -634.7    n/r        n/r          n/r      19,873 (3,394)
trial-2  rse_lane     placement   +24.9     0         n/r        0            n/r      18,193 (2,965)
trial-2  rse_capture  placement   +31.7     0         n/r        0            n/r      23,478 (3,828)
trial-2  rse_top      placement   +0.8      0         n/r        n/r          n/r      19,848 (3,406)
full-1   rse_lane     route       +20.1     0         +4.8       0            3        22,486
full-1   rse_capture  route       n/r       n/r       n/r        0            stopped  DRT-0255 at 10 pins
full-2   rse_capture  route       n/r       n/r       n/r        0            25,339   stopped after 3 iterations
full-2   rse_lane     sign-off    +23.7     0         +4.8       0            0        22,546 (3,363)
top-1    rse_top      clock tree  n/r       n/r       -870       81           n/r      15,485 hold buffers (study)
top-2    rse_top      clock tree  -35.9     -114.1    -848.4     0            n/r      729 hold buffers
top-3    rse_top      clock tree  -642.1    -42,695   -398.2     see record   n/r      2,242 hold buffers
top-3    rse_top      route       -691.3    -38,528   -440.0     0            47       killed at iteration 6 (memory)
full-3   rse_lane     sign-off    +27.6     0         +5.7       0            0        22,880 (3,355)
full-3   rse_capture  sign-off    +6.3      0         +6.7       0            0        30,005 (4,380)
top-4    rse_top      clock tree  +6.6      0         +3.8       n/r          n/r      11,763 hold buffers
top-4    rse_top      global rt.  -1,014.4  -124,245  -906.9 SS  0            n/r      after repair
top-4    rse_top      route       -950.0    -93,737   -830.9 SS  0            13       16 iterations, 12.8 GB
top-4    rse_top      sign-off    -950.0    -96,062   -830.9 SS  0            13       34,443 (4,874)
full-4   rse_capture  sign-off    +6.9      0         +6.9       0            0        30,028 (4,382)
full-4   rse_lane     sign-off    +17.3     0         +6.5       0            0        22,779 (3,348)
top-4s   rse_top      global rt.  -134.6    -2,162    -81.7 SS   0            n/r      study, before repair
top-5    rse_top      global rt.  -7.8      -7.8      -83.0 SS   0            n/r      after repair
top-5    rse_top      route       -22.1     -46.3     -70.5 SS   0            6        16 iterations, 29.9 GB, 8 threads
top-5    rse_top      sign-off    -55.7     see rec.  -108.7     0            2        34,150 (4,776), before the ECO
top-6    rse_top      clock tree  -49.5     -49.5     +12.8 SS   n/r          n/r      12 channel repeaters
top-6    rse_top      route       -56.6     -95.0     -23.5 SS   0            5        16 iterations, 35.1 GB, 8 threads
top-6    rse_top      sign-off    -48.0     -86.4     -58.6      0            5        33,695 (4,747), before the ECO
top-6    rse_top      ECO         n/r       n/r       n/r        n/r          61       stopped in detailed routing
top-7    rse_top      global rt.  -12.9     -24.4     -28.7      0            n/r      after repair, 9 clock-pin buffers
top-7    rse_top      route       -12.4     -16.0     -33.0      0            71       16 iterations, 16.4 GB, 8 threads
top-7    rse_top      sign-off    -12.4     -12.4     -37.3      0            71       38,912 (5,157), before the ECO
top-7    rse_top      ECO         n/r       n/r       n/r        n/r          64       markers redrawn, stopped in iteration 14
l5       rse_lane     sign-off    +23.1     0         +5.9       0            0        22,753 (3,346)
c5       rse_capture  sign-off    +114.1    0         +6.1       0            0        30,526 (4,484)
top9     rse_top      global rt.  -1.1      -1.1      +0.5       0            n/r      study, new RTL, full-4 views
top-8    rse_top      global rt.  -10.3     -90.0     -49.7      n/r          n/r      after the first repair and full GR
top-10   rse_top      global rt.  -10.3     -90.0     -49.7      n/r          n/r      same as top-8; stopped in its third GR
c6       rse_capture  sign-off    +109.6    0         +3.1       n/r          n/r      study, second ECO round, not kept
top-11   rse_top      global rt.  -10.3     -90.0     -49.7      n/r          n/r      after the first repair; no second
top-11   rse_top      route       -50.2     -159.3    -66.2      n/r          6        17 iterations, 17.4 GB, 8 threads
top-11   rse_top      sign-off    -50.2     -144.6    -107.4     n/r          6        40,291 (5,254), no ECO
c7       rse_capture  sign-off    +114.1    0         +5.9       n/r          0        30,526 (4,484), second ECO round
topeco   rse_top      ECO         n/r       n/r       n/r        n/r          n/r      trial on top-11, stopped in its GR
top-12   rse_top      global rt.  +1.6      0         -20.7      n/r          n/r      after the first repair and full GR
top-12   rse_top      route       -27.9     -132.8    -26.8      n/r          0        6 iterations, 20.6 GB, 8 threads
top-12   rse_top      sign-off    +6.3      0         -32.0      n/r          0        39,485 (5,210), VT swaps only
top-12e  rse_top      ECO         +5.6      0         +2.5       n/r          0        1,383 hold buffers, 2,796 nets; no AXI
top-12e  rse_top      sign-off    +5.6      0         -31.3      n/r          0        40,872 (5,311), side folder, by hand
top-12m  rse_top      route       n/r       n/r       n/r        n/r          n/r      study, 30 ps hold margin, stopped
top-13   rse_top      route       -56.3     -757.3    -22.4      0            0        13 iterations, 1 h 04 min, 18.7 GB
top-13   rse_top      ECO         n/r       n/r       n/r        0            619      1,369 hold buffers; DRT-1231, full reroute, 3 overlaps: stopped
top-13p  rse_top      last ECO    n/r       n/r       +6.1 AXI   n/r          250      7 slew + 50 hold buffers, 107 taps; DRT-1231 fallback
top-13p  rse_top      sign-off    +1.8      0         -19.1      n/r          1        39,555 (5,218), TOP_ECO=0
top-14   rse_top      route       -37.4     -200.6    -21.4      0            0        10 iterations, 1 h 24 min, 22.0 GB
top-14   rse_top      ECO         n/r       n/r       n/r        n/r          1,593    1,383 hold buffers; stopped after 6 iterations
top-14   rse_top      last ECO    n/r       n/r       -4.1       n/r          1        8 slew + 461 hold buffers (cap), TOP_ECO=0
top-14   rse_top      sign-off    +7.5      0         -4.1       n/r          1        39,954 (5,248), TOP_ECO=0
t10      rse_top      swap        +7.5      0         -4.0       n/r          1        study on top-14, slack/clocks/electrical only
top-17   rse_top      last ECO    n/r       n/r       n/r        n/r          0        SLVT slew swaps; stopped by an edit mid-run
top-19   rse_top      last ECO    n/r       n/r       -12.8      n/r          1        279 flip-flops to RVT first
top-19   rse_top      swap        -202.3    n/r       -12.8      n/r          1        54 slew misses at SS; stopped
top-20   rse_top      last ECO    n/r       n/r       n/r        n/r          0        5 SLVT swaps, 1 slew + 461 hold buffers
top-20   rse_top      sign-off    +7.3      0         -3.9       n/r          0        39,947 (5,246), TOP_ECO=0
top-21   rse_top      swap        +7.6      0         -2.0       n/r          n/r      3 partition clock buffers to RVT
top-21a  rse_top      last hold   n/r       n/r       +0.1       n/r          0        35 new nets left without wires; not kept
top-21   rse_top      last hold   n/r       n/r       +0.1       n/r          0        35 buffers, 70 nets, 4 iterations
top-21   rse_top      sign-off    +6.8      0         +0.1       n/r          0        39,982 (5,248), SIGNOFF PASS
r12      rse_lane     sign-off    +23.1     0         +5.9       0            0        22,753, SIGNOFF PASS (l5's database)
r12      rse_capture  sign-off    +114.1    0         +5.9       0            0        30,526, SIGNOFF PASS (c7's database)
top-22   rse_top      route       -19.5     -94.4     -12.2      0            0        repeatable tree stage, 9 iterations
top-22   rse_top      last ECO    n/r       n/r       n/r        n/r          3,622    DRT-1231, restarted router stopped
top-21h  rse_top      last hold   n/r       n/r       n/r        n/r          2,035    581 buffers from the flat list, stopped
r13      rse_lane     sign-off    +23.1     0         +5.9       0            0        22,753, SIGNOFF PASS, rebuilt from empty
r13      rse_capture  sign-off    +114.1    0         +5.9       0            0        30,526, SIGNOFF PASS, rebuilt from empty
top-23   rse_top      global rt.  -32.8     -63.5     -17.4      0            n/r      changed loader, clock pins placed
top-23   rse_top      route       +0.9      0         -21.0      0            0        17 iterations, 93 min, 16.8 GB
top-23   rse_top      last ECO    n/r       n/r       n/r        n/r          439      387 hold buffers; DRT-1231, restart held
top-24   rse_top      tree        +5.4      0         n/r        n/r          n/r      partition derate cover, 8,693 + 84 hold buffers
top-24   rse_top      global rt.  -900.2    -105,890  -659.4     0            n/r      tree wires detoured (360 and 396 ps nets)
top-24   rse_top      route       -565.8    -153,417  -746.8     0            8        17 iterations; stopped
top-25   rse_top      tree        n/r       n/r       n/r        n/r          n/r      6_cts.odb byte for byte top-23's
top-25   rse_top      last ECO    n/r       n/r       -0.5       n/r          0        387 hold + 3 slew buffers; restart after DRT-1231
top-25   rse_top      swap        +1.9      0         +0.3       n/r          n/r      flat list: 208 pins, flat hold -8.1 ps
top-25   rse_top      last hold   n/r       n/r       +2.4       n/r          0        209 buffers, 417 nets, 7 iterations
top-25   rse_top      sign-off    +4.9      0         +2.4       n/r          0        failed clocks (TT slew), electrical, record
top-26   rse_top      last ECO    n/r       n/r       n/r        n/r          0        slew pins found; restart after DRT-1231
top-26   rse_top      swap        +1.8      0         +0.9       n/r          n/r      slew read at 310 ps: 8 pins mended
top-26   rse_top      last hold   n/r       n/r       -14.6      n/r          0        clock mend inside the round; not signed off
top-27   rse_top      clock       n/r       n/r       -14.6      n/r          0        driver sized up; 6 nets, 5 iterations
top-27   rse_top      last hold   n/r       n/r       n/r        n/r          1,775    519 buffers from 470 flat pins; stopped
top-28   rse_top      clock       n/r       n/r       -15.3      n/r          0        BUFx12f at the capture's clock pin
top-28   rse_top      last hold   n/r       n/r       +2.9       n/r          0        205 buffers, 405 nets, 7 iterations
top-28   rse_top      sign-off    +4.2      0         +2.9       n/r          0        SIGNOFF PASS; flat timing 8 of 8 (hold +1.5 ps)
r15      rse_lane     sign-off    +23.1     0         +5.9       0            0        22,753, SIGNOFF PASS, make signoff from empty
r15      rse_capture  sign-off    +114.1    0         +5.9       0            0        30,526, SIGNOFF PASS, make signoff from empty
top-29   rse_top      route       +0.9      0         -21.0      n/r          0        as top-23, 55 min
top-29   rse_top      sign-off    +4.2      0         +2.9       n/r          0        SIGNOFF PASS, make signoff from empty; budgets 75
=======  ===========  ==========  ========  ========  =========  ===========  =======  ===========================

n/r: not run at that stage. The records are Trial placement, First full
pass, Second pass, Third pass, Fourth pass, Fifth pass, Sixth pass,
Seventh pass, Eighth pass, Ninth pass, Tenth pass, Eleventh pass,
Twelfth pass, Thirteenth pass, Fourteenth pass and Fifteenth pass, and MBIST march.

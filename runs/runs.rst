Runs
====

Each row is one run of the flow. Placed figures use estimated parasitics and
ideal clocks at the slow corner. Hold, DRC and routed figures come with the
first routed run.

===========  ===============  ===========  ========  ========  =====  ============  =====  ==========================
Run          Level            Stage        WNS (ps)  TNS (ps)  Hold   GR overflow   DRC    Cell area (um2) / cells
===========  ===============  ===========  ========  ========  =====  ============  =====  ==========================
trial-1      rse_top          placement    -32.9     -634.7    n/r    n/r           n/r    3,394 / 19,873
trial-2      rse_lane         placement    +24.9     0         n/r    0             n/r    2,965 / 18,193
trial-2      rse_capture      placement    +31.7     0         n/r    0             n/r    3,828 / 23,478
trial-2      rse_top          placement    +0.8      0         n/r    n/r           n/r    3,406 / 19,848
===========  ===============  ===========  ========  ========  =====  ============  =====  ==========================

n/r: not run at that stage. Records: Trial placement (trial_placement.rst).

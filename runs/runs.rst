Runs
====

One row for each run that decided something. Slacks are at the slow corner
(ss, 1.60 V, 100 C) with the constraints' derates and uncertainty, before the clock
tree (ideal clocks); hold is at the same corner. Overflow is the placer's final density
overflow; no run has reached global routing yet. Area is standard cells and macros.

=========  ==========  ========  ======  =====  ===========  ========  ====  ===========  ==================
Run        Commit      Stage     WNS ns  TNS    Hold ns      Overflow  DRC   Area um2     Record
=========  ==========  ========  ======  =====  ===========  ========  ====  ===========  ==================
capacity   2886f00 *   placed    +1.798  0      +0.067       0.099     --    2,611,207    Sizing
128
capacity   95aecd9     placed    +1.305  0      +0.116       0.100     --    2,576,001    Sizing
96
trial      681c5ab     placed    +1.460  0      +0.060       0.100     --    2,576,783    Placement
=========  ==========  ========  ======  =====  ===========  ========  ====  ===========  ==================

(*) the flow of that commit with the RTL of commit c3a516b.

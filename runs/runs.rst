Runs
====

One row for each run that decided something. Slacks are at the slow corner
(ss, 1.60 V, 100 C) with the constraints' derates and uncertainty, before the clock
tree (ideal clocks); hold is at the same corner. Overflow is the placer's final density
overflow up to placement and the global router's overflow after it. Area is standard cells and macros.

=========  ==========  ========  ======  =====  ===========  ========  ====  ===========  ==================
Run        Commit      Stage     WNS ns  TNS    Hold ns      Overflow  DRC   Area um2     Record
=========  ==========  ========  ======  =====  ===========  ========  ====  ===========  ==================
capacity   2886f00 *   placed    +1.798  0      +0.067       0.099     --    2,611,207    Sizing
128
capacity   95aecd9     placed    +1.305  0      +0.116       0.100     --    2,576,001    Sizing
96
trial      681c5ab     placed    +1.460  0      +0.060       0.100     --    2,576,783    Placement
first      1731e24 *   routed    +0.755  0      +0.088       0         0     2,596,234    First routed
route                                                                                     layout
=========  ==========  ========  ======  =====  ===========  ========  ====  ===========  ==================

(*) capacity 128: the flow of that commit with the RTL of commit c3a516b. First route:
the stages of that commit on the placement of commit 681c5ab; overflow there is the
global router's, and DRC the detailed router's count.

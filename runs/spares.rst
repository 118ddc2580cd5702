Spare cells
===========

The spare cells of release 1.3 (Specification of lamp_detector, section Spare cells)
were built with the flow of commit 4c908a0, from synthesis to the final database, in
the build folder /var/cache/lamp_detector/wt13_spares_build, with ``THREADS=4``. The
ECO and finish stages were not run again at that commit: its detailed database was
identical to that of the run before it, whose only differences were a procedure that
nothing called and the documents, so the stamps kept their route and final databases.

Main before the spares
----------------------

Main at commit 906fb61, the first commit whose RTL holds release 1.2's change, was built
the same way before the spares went in. Its route stage stopped at the first global
route: one gcell edge at (2194, 1021), among the labeler and the frame resolver, one
track over its adjusted capacity, with free tracks left. Global placement gives the
same places at two and at four threads, so the thread count did not cause it. On the
spare layouts the first global route passed, but in two of three trials the
incremental route after repair left one or two edges over, at the mouth of the A3 to B2
gap and in the same part of the band. A route of all nets after that found none, and
the route stage now routes all nets when the incremental route leaves an overflow
(commit 0eaee10).

Route and ECO stages
--------------------

=========================================  ===============================
Figure                                     Spare layout
=========================================  ===============================
global route overflow, first route         0
after repair (incremental), all nets       1, then 0
detailed route violations, antennas        0, 0
setup, hold at global route (flow)         +0.952 ns, +0.097 ns
setup, hold after extraction (ECO stage)   +0.910 ns, +0.052 ns
slew misses after extraction (flow)        B0 ``clk0`` 0.536 ns, limit 0.5
capture register insertion, ss             0.977 ns
=========================================  ===============================

The slew miss sits on the leaf buffer of B0's ``clk0``, which the tree stage moved 735
um towards the nearest register leaf of the free tree, as it moved those of C0, A0 and
A1 (584, 733 and 557 um). On main's placement only A2's moved, 42 um. Sign-off's
extraction does not show the miss (below).

Checks
------

==============================================  ==================================================
Check                                           Result
==============================================  ==================================================
``make spare-report`` (placed, final)           pass: 550 cells in 22 groups, every unit held
``make spare-report-broken`` (placed, final)    each of 4 copies fails on its fault alone
``make flow-ci``                                placed checks pass in both modes, layout check
                                                passes, equivalence with the RTL EQUIVALENT
``make scan-sim`` (placed, final netlists)      PASSED, 8 chains: 1,417 or 1,418 flops on
                                                core_clk, 1,017 or 1,018 on sns_clk
``make layout-check``, ``layout-check-broken``  pass; the unbalanced copy differs by 3 flops
``make early``                                  SIGNOFF PARTIAL, 5 passed
``make clock-report``, ``trunk-report``         every check passes
sign-off command, six checks (below)            SIGNOFF PARTIAL, 6 passed: setup +1.090 ns (ss),
                                                hold +0.053 ns (ff), clock pin slew 127.7 ps (tt),
                                                port skew 0.132 ns, 0 router violations
==============================================  ==================================================

The six checks of the sign-off command ran as ``signoff run signoff/lamp_detector.toml
--only clocks,slack,electrical,parasitics,routing,antenna``, in 8 min. The spare report
took 2 s on the placed database and 7 s on the final one, its broken copies 5 s and
12 s.

Spares by unit
--------------

From ``make spare-report`` on the final database: the nearest spare of any kind (the
kinds stand together in each group) at each unit's worst and typical register, and the
whole groups within 140 um of some register. Three whole groups hold a change of
release 1.2's size.

=======================  =========  ==============  ============  ============
Unit                     Registers  Worst (um)      Typical (um)  Whole groups
=======================  =========  ==============  ============  ============
tracker                  2,755      272 to 288      105 to 120    11
descriptor_output        478        103 to 132      49 to 65      6
labeler                  1,273      814 to 832      121 to 135    7
frame_resolver           452        287 to 304      109 to 126    6
blob_table               522        501 to 522      244 to 258    4
binner                   211        593 to 620      294 to 306    4
lamp_marker              1,345      264 to 288      99 to 115     4
merge_lane[0]            196        167 to 189      68 to 83      5
merge_lane[1]            196        174 to 201      58 to 72      4
pixel_classifier[0]      4          47 to 62        44 to 61      3
pixel_classifier[1]      4          88 to 101       86 to 101     3
pixel_output             464        152 to 171      69 to 81      3
row_aligner              64         905 to 932      90 to 105     4
sensor_fifo              1,848      453 to 480      116 to 134    3
stream_control           375        516 to 539      153 to 171    13
config_regs              263        264 to 279      108 to 122    5
blob_path (not held)     42         109 to 136      73 to 90      7
core_reset_sync (not)    2          44 to 71        44 to 71      4
sns_reset_sync (not)     2          356 to 383      356 to 383    0
=======================  =========  ==============  ============  ============

The worst registers of the labeler, row aligner, binner and blob table stand in the
macro gaps and channels, far from any logic that the plan weighs.

Area and power
--------------

The spare set is 550 cells and 3,385.7 um2. 19 hold buffers on the scan links into and
out of the spare flops (86.3 um2) and 2 more enable buffers (22.5 um2) come with it,
about 3,494 um2 in all. The layout holds 493,516 um2 of standard cells as sign-off
counts them (no fill, decap or tap), with 1,029 hold buffers, 383 of them into the
sensor FIFO. At the typical corner with the timer's default activity, the spare flops
draw 0.15 mW and the gates a few nW.

After the review
----------------

The review of release 1.3 (Design review of lamp_detector, section Release 1.3 respin,
T1 and T2) showed that the plan above counted a unit's spares within reach of any of its
registers, so that release 1.2's own change, at the frame summary's registers near
(2150, 630), found only two groups within reach, 17 cells short. Commit 6230d3d holds
each unit to a whole change within reach of one register, counted there alone, adds
the frame summary as a unit, gives each group a reset flop (``sdfrtp_1``, RESET_B on
the tie's HI) and holds the sensor domain's units to gates alone. On the layout of that
commit the plan took 29 groups, 725 cells and 4,608.2 um2: 11 spread over the logic, 6
over the units that change most and 12 for short units. At the summary's registers a
whole change lies within 140 um of 67 of their 105 register places on the placed
database, and of 66 of 104 on the final one, where none did before.

On that layout the sign-off command's clock check failed on port skew::

    fail port_skew/func/ss_100C_1v60/core_clk: 0.58638 ns (at most 0.5), u_blob_path.u_descriptor_output.held[0]$_DFF_PP0_/CLK at 4.18, mean 3.593; 4 of 627 port registers over

The four ``descriptor_output.held`` flops shared a leaf with the two flops of group g13
at 4.18 ns, while the tree's mean was 3.59 ns. The tree builder had clustered the spare
flops with the logic's registers, and the group, away from them, pulled the leaf late.
Commit 63bd109 takes the spare flops off the clock while the trees are built and hangs
each on the nearest register leaf afterwards. The clock check then passed (16 of 16),
with ``core_clk`` arriving from 3.135 to 3.811 ns at the slow corner (views of that
build), and the flow's figures moved from +1.028 to +1.122 ns of setup and from +0.094
to +0.084 ns of hold.

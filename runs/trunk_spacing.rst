Trunk width and clearance as drawn
==================================

The trunk report used to read the width and spacing of the trunk rule from the
database and compare them with the layer's. That shows what the router was asked for,
not what it drew. The router's checker holds the trunks to the LEF's spacing rather
than their own rule, as the sign-off command's notes say, and the DRC deck knows only
the LEF's rules. A signal wire 0.30 um beside the ``core_clk`` rise would therefore
have passed the report and sign-off alike.

The report now measures the routed shapes. For every trunk net it takes each shape on
met4 and met5 (wire under the rule, default-width taper and via pad) and finds the
nearest shape of another net on the same layer: wires and vias, power and ground,
ports, SRAM pins and obstructions and routing blockages. Only shapes within 25 um of
the trunk are searched. It fails a wire under the rule narrower than twice the layer's
minimum width, and any clearance under twice the layer's minimum spacing (0.60 um on
met4, 3.20 um on met5).

The report also covers the port net from each clock pin to its root, because the clock
reaches the root through it. On the layout of the flow at commit c53a3a6 both port
nets failed. The ``core_clk`` port net ran 20.2 um up to the root on met2 at the
default width, and the ``sns_clk`` port net ran 9.2 um on met1. Neither had the rule,
and neither had a wire on met4 or met5 to measure::

    trunk: core_clk port core_clk: met4 0.2 um, met2 20.2 um; rule none; load 0.010 pF; slew 0.097 ns
    trunk: FAIL core_clk: leaves met4 and met5 for 20.2 um
    trunk: FAIL core_clk: not at double width and spacing on met4 and met5
    trunk: FAIL core_clk: no wire under the rule on met4 or met5 to measure
    trunk: sns_clk port sns_clk: met3 0.2 um, met2 0.5 um, met1 9.2 um; rule none; load 0.015 pF; slew 0.132 ns

Every trunk net passed on that layout, so no obstruction beside the trunks was needed.
The smallest clearance is 0.68 um, between the top of the ``core_clk`` rise and a via
pad of the west branch. A copy of the report that left the trunk nets out of the search
found VSS and VDD metal 1.17 um from the ``sns_clk`` rise and capture branch, and the
nearest signal wire is 1.93 um from the ``sns_clk`` main branch. Beside the
``core_clk`` rise the nearest wire of another net is 1.60 um away.

Fix
---

The clock stage now routes each port net on the trunk's layers under the trunk rule,
as it does the trunk nets: met4 for ``core_clk``, whose pin is on met4 below its root,
and met4 to met5 for ``sns_clk``, whose pin is on met3. The port net joins the trunk
nets in the clock library, so the tree builder leaves it alone and the route stage
lifts and restores its rule with theirs. ``make gds`` on commit db68e2a then gave::

    trunk: core_clk port core_clk: met4 20.6 um, met2 0.2 um; rule clock_trunk (met4 0.60/0.60 um) (met5 3.20/3.20 um); load 0.010 pF; slew 0.098 ns
    trunk: core_clk port core_clk: met4 width 0.60 um, clearance 7.14 um at (1598.91, 23.87) to net6108
    trunk: sns_clk port sns_clk: met5 9.0 um, met4 3.4 um, met2 0.2 um; rule clock_trunk (met4 0.60/0.60 um) (met5 3.20/3.20 um); load 0.016 pF; slew 0.142 ns
    trunk: sns_clk port sns_clk: met4 width 0.60 um, clearance 6.00 um at (14.40, 984.30) to VSS
    trunk: sns_clk port sns_clk: met5 width 3.20 um, clearance 7.84 um at (16.33, 984.30) to sns_clk_root6381
    trunk: every trunk and port net passes

The router left 0 violations and 0 antenna violations. The ``sns_clk`` port net now
climbs to met5 and back down to its root, and the capture register's clock arrives
17 ps later, still under the 1.0 ns that the clock structure allows.

Results
-------

Before is the layout of the flow at commit c53a3a6, rebuilt with ``make route`` in a
results folder of its own and measured by the report of commit d4dcf8a. After is
``make gds`` at commit db68e2a, measured by the report of commit ce97f78. Both ran with
eight threads. The rebuilt layout gave the same trunk lines as the first build of
c53a3a6 in this worktree and the capture insertion that the first whole sign-off run
recorded. Widths are those of the wires under the rule. A dash marks a layer on which
the net drew nothing (clearance) or no wire under the rule (width).

==========================  ==========  ==========  ==================  ==================
Net                         Width met4  Width met5  Clearance met4      Clearance met5
                            before,     before,     before, after (um)  before, after (um)
                            after (um)  after (um)
==========================  ==========  ==========  ==================  ==================
``core_clk`` port           --, 0.60    --, --      10.39 (taper),      --, --
                                                    7.14
``core_clk_root6376`` rise  0.60, 0.60  --, --      0.68, 0.68          --, --
``core_clk_west6377``       --, --      3.20, 3.20  0.68, 0.68          7.84, 7.84
``core_clk_east6379``       0.60, 0.60  3.20, 3.20  2.38, 1.31          7.84, 7.84
``sns_clk`` port            --, 0.60    --, 3.20    --, 6.00            --, 7.84
``sns_clk_root6381`` rise   0.60, 0.60  3.20, 3.20  1.17, 1.17          20.28, 7.84
``sns_clk_capture6386``     0.60, 0.60  3.20, 3.20  1.17, 1.17          7.00, 7.00
``sns_clk_main6388``        0.60, 0.60  3.20, 3.20  1.93, 1.93          6.72, 6.72
==========================  ==========  ==========  ==================  ==================

The ``sns_clk`` rise now finds the new port net's met5 at 7.84 um instead of a VDD
strap at 20.28 um.

=====================================  ===========  ===========
Route stage (slow corner, flow's RC)   Before       After
=====================================  ===========  ===========
worst setup slack                      +0.882 ns    +0.885 ns
worst hold slack                       +0.094 ns    +0.095 ns
router violations, antenna violations  0, 0         0, 0
design area                            2,594,812    2,594,808
                                       um2          um2
capture register insertion (ss)        0.941 ns     0.958 ns
``make gds`` from the floorplan        1 min 47 s   1 min 51 s
=====================================  ===========  ===========

``make trunk-report`` takes 8 s, extraction included. ``make trunk-report-broken``
takes 29 s and fails each of its three copies as expected::

    trunk: FAIL core_clk_root6376: not at double width and spacing on met4 and met5
    trunk: FAIL core_clk_root6376: met4 width 0.300 um at (1604.71, 503.20), under 0.60 um
    trunk: FAIL core_clk_root6376: met4 clearance 0.300 um at (1604.26, 26.86) to net6108, under 0.60 um

The target was also seen to fail when the report's clearance limit was lowered to the
layer's spacing, because the crowded copy then passed.

Not checked
-----------

The whole sign-off run was not made on the new layout, so its timing, DRC and LVS
figures are still those of the first whole sign-off run. Wires below met4 that reach
the buffer pins (at most 10 um a piece) keep the default width and spacing and are not
measured. The clearance is twice the layer's minimum spacing, without the wider
spacing that the layer's table asks for beside wide metal, and shapes of one net are
not measured against each other. The router has no command that checks a finished
database, so its checker was not run on the faulty copies. OpenROAD's ``check_drc``,
tried on a DEF of the crowded copy, wrote no marker even with the wire moved to
0.20 um, below the LEF's spacing, so its result was not used.

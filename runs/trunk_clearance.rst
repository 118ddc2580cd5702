Trunk clearance reserved by the flow
====================================

The trunk rule asks for twice the layer's minimum spacing beside every trunk and port
net on met4 and met5 (0.60 um on met4, 3.20 um on met5). The router's checker holds
those nets to the layer's own spacing against other nets, so the clearance was
whatever the route gave, and the trunk report only measured it. Releases 1.1 and 1.2
had 0.60 um on met4, exactly the rule, and the flow of commit 79c3350 drew a signal
net at the same distance from the east branch of ``core_clk``::

    trunk: core_clk branch core_clk_east30508: met4 width 0.60 um, clearance 0.60 um at (2213.42, 983.41) to _02912_
    trunk: sns_clk branch sns_clk_capture30518: met4 width 0.60 um, clearance 0.85 um at (28.79, 825.18) to net31076

A wire one manufacturing grid step nearer would have passed the router and the sign-off
command's routing and DRC checks, and failed only the trunk report.

Fix
---

The route stage now reserves the clearance (Specification of lamp_detector, section
Clock structure). After the first detailed route it collects every shape of the trunk
and port nets on met4 and met5 and puts routing blockages in the band from the layer's
spacing to twice it beside each, less the room within the layer's spacing of the trunks
and of supplies, pins and obstructions. The nets with metal in the band or within the
layer's spacing of it lose their wires and are routed again, globally and in detail,
with the blockages in place. The blockages then go, and the stage measures every
clearance to the trunks and stops on one under the rule. The ECO stage, which routes
the output port buffers' nets, sets the same blockages around its route and checks
again after removing them. The procedures stand in a library of their own, used by
both stages. On this layout 541 blockages were placed and two nets routed again::

    route: 541 blockages beside the trunks, 2 nets routed again: _02912_ net31076
    route: smallest trunk clearance on met4 0.68 um at (1600.03, 985.12) between core_clk_west30506 and core_clk_root30505
    route: smallest trunk clearance on met5 4.28 um at (34.62, 954.04) between sns_clk_capture30518 and VSS
    route: 0 violations left by the router, 0 antenna violations

The router's checker keeps the layer's spacing to a blockage, as it does to metal.
With the blockages on the layout before the second route, ``detailed_route
-check_only`` marked both nets, ``net31076`` at 0.85 um from the capture branch
included, with Metal Spacing against the obstruction. Nets routed while the
blockages stand therefore end at least 0.90 um from a met4 trunk and 4.80 um from a
met5 one. The band was kept from the layer's spacing to the full rule, so that it also
serves a router that only keeps wires out of a blockage.

``make trunk-report`` on the new layout gives::

    trunk: core_clk rise core_clk_root30505: met4 width 0.60 um, clearance 0.68 um at (1600.03, 985.12) to core_clk_west30506
    trunk: core_clk branch core_clk_east30508: met4 width 0.60 um, clearance 1.10 um at (2215.12, 984.30) to net30079
    trunk: sns_clk branch sns_clk_capture30518: met4 width 0.60 um, clearance 1.08 um at (61.03, 814.98) to sns_line_start
    trunk: sns_clk branch sns_clk_capture30518: met5 width 3.20 um, clearance 4.28 um at (34.62, 954.04) to VSS
    trunk: sns_clk branch sns_clk_main30520: met4 width 0.60 um, clearance 0.98 um at (495.49, 916.30) to VDD
    trunk: every trunk and port net passes

The stage's check was seen to fail on the crowded copy of ``make trunk-report-broken``,
a routed database with a signal branch 0.30 um beside the ``core_clk`` rise::

    route: trunk clearance 0.300 um on met4 at (1604.26, 776.90) between core_clk_root30505 and u_blob_path.alt_step\[4\], under 0.60 um
    route: trunk clearance 0.300 um on met4 at (1604.26, 781.90) between core_clk_root30505 and u_blob_path.alt_step\[4\], under 0.60 um
    route: 2 trunk clearances under twice the layer's spacing

With the blockages set on that copy, the router's checker marked the branch as a short
with the obstruction. The second route then left 0 violations, and the check passed
with 0.68 um on met4.

Results
-------

Before is the flow of commit 79c3350, after that of commit 00f7ec7, both built with
``make THREADS=4 route`` in the build folder /var/cache/lamp_detector/wt13_trunks_build
(the detailed router runs on eight threads in both). Placement and the tree stage gave
the same database in both, and the same at four and eight threads. Clearances are
those of ``make trunk-report``, in um. A dash marks a layer on which the net draws
nothing.

==========================  ===========  ===========  ===========  ===========
Net                         met4 before  met4 after   met5 before  met5 after
==========================  ===========  ===========  ===========  ===========
``core_clk`` port           7.68         7.68         --           --
``core_clk_root30505``      0.68         0.68         --           --
``core_clk_west30506``      0.68         0.68         7.84         7.84
``core_clk_east30508``      0.60         1.10         7.84         7.84
``sns_clk`` port            6.00         6.00         7.84         7.84
``sns_clk_root30510``       1.17         1.17         7.84         7.84
``sns_clk_capture30518``    0.85         1.08         4.28         4.28
``sns_clk_main30520``       0.98         0.98         5.28         5.28
smallest                    0.60         0.68         4.28         4.28
==========================  ===========  ===========  ===========  ===========

=========================================  =============  =============
Route and ECO stages                       Before         After
=========================================  =============  =============
setup, hold at global route (flow's RC)    +1.148 ns,     +1.148 ns,
                                           +0.101 ns      +0.101 ns
setup, hold after extraction (ECO stage)   +1.046 ns,     +1.046 ns,
                                           +0.079 ns      +0.079 ns
capture register insertion (ss)            0.977 ns       0.977 ns
router violations, antenna violations      0, 0           0, 0
design area (flow)                         2,591,268 um2  2,591,268 um2
route stage, wall time                     90 s           104 s
=========================================  =============  =============

The wall times come from a second run of each route script on the same tree database
in a scratch folder, which gave the same detailed database as the build. ``make
trunk-report-broken`` still fails each of its copies as expected on the new layout.

On the new layout, after ``make THREADS=4 gds``, ``signoff run
signoff/lamp_detector.toml --only routing,antenna,drc,lvs,slack,electrical`` passed
all six checks in 43 minutes, so neither the routing and DRC checks nor LVS and
timing saw a trace of the blockages::

    PASS  routing      6 of 6 items passed, 676 s
    PASS  lvs          12 of 12 items passed, 1389 s
    PASS  drc          3 of 3 items passed, 2562 s
    figures: wire_length_um=2.3582e+06 period_ns=13.333 setup_slack_ns=1.186 hold_slack_ns=0.072848

Setup is at ss_100C_1v60 and hold at ff_n40C_1v95, with 0 router violations and 0 DRC
markers. The layout before the change was not judged by the sign-off command.

What failed on the way
----------------------

On commit 906fb61, the release 1.1 flow with the release 1.2 RTL, the route stage
stopped at global route, one track over the adjusted capacity at one edge in the band.
Taking met3's cut from 0.1 to 0.05 cleared the first global route but left one track
over after repair. A cut of 0.1 on met1 in place of 0.15, with met3 at 0.1, cleared
both, and commit 79c3350 takes it. A trial with met1 at 0.15 and met3 at 0 cleared
both as well. Neither was tried on another placement.

Rerouting the two nets without the blockages also took them beyond the rule on this
layout, so the layout alone does not show what the blockages add. The checker's
markers on the blocked layout and the crowded copy show it.

Not checked
-----------

The clearance between two trunk nets is measured but not reserved. The rise and the
west branch of ``core_clk`` stand 0.68 um apart where they meet at the first-level
buffer. The band uses the layer's minimum spacing, without the wider spacing of the
layer's table beside wide metal, as the trunk report does. The functional ECO stage,
which main no longer runs, routes without the blockages. The whole sign-off run was
not made on the new layout, only the six checks above.

===========
Release 1.1
===========

Release 1.1 of ``lamp_detector`` is commit d395b21, tagged ``v1.1``. It lowers release
1.0's power and standard-cell area at their causes and keeps every target of the
specification. It was built from a clean checkout with an empty build folder, and both
``make signoff`` and the sign-off command's release run passed on that build, with the
goals of at most 85.0 mW and 495,000 um2 of standard cells met.

What changed against release 1.0, each with its record:

* 31 more register groups behind clock gates on their load conditions, 8,603 of the
  10,491 flops in all (Specification of lamp_detector, section Clock gates; Power by
  class and unit).
* Every gate at its registers, and the lamp set and lamp box gates copied in pairs over
  both registers on one leaf, with the copy's clock bounds in the clock report (Clock
  gates at their registers and the lamp set copy).
* Placement's setup repair kept to failing paths, and drivers sized ahead of buffering
  (Slew and capacitance buffers).
* ``pix_valid`` and ``desc_valid`` held low by ``core_rst_n`` itself, and the ECO stage
  buffering every output port that logic drives.
* The GDS written without time stamps, so that the manifest repeats in full.

The changed clock structure was reviewed before sign-off (Design review of
lamp_detector, section Clock gates of release 1.1).

Commands
--------

::

    git clone REPOSITORY lamp_detector && cd lamp_detector && git checkout d395b21
    mkdir -p /var/cache/lamp_detector/release11
    ln -s /var/cache/lamp_detector/release11 build      # empty
    make signoff
    signoff run signoff/lamp_detector.toml --release

Both ran on one machine with 15 cores and 47 GB, one after the other. Synthesis and
every session of the router ran at 8 threads, the simulator at 3, and the sign-off
command chose its own parallelism. A CI rehearsal of a later commit (``.ci/run`` on a
clean clone with an empty home folder, 18 steps passed) shared the machine with the
first 22 minutes of ``make signoff``.

========================  ===========================  ===========================  ===========
Run                       Start (UTC)                  End (UTC)                    Wall time
========================  ===========================  ===========================  ===========
make signoff              2026-12-21 12:51:54          2026-12-21 13:50:53          58 min 59 s
signoff run --release     2026-12-21 13:51:52          2026-12-21 14:37:30          45 min 38 s
========================  ===========================  ===========================  ===========

``make signoff`` built the kit copies, synthesis, floorplan, placement, clock trees,
routing, the ECO stage, the final database, the GDS, every view and the manifest in
its first minutes, ran the project's 26 scripts and broken inputs, and then the whole
sign-off run. The release run judged the same build folder again.

Verdicts
--------

``make signoff``::

    SIGNOFF PASS lamp_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults
    0 failed

``signoff run signoff/lamp_detector.toml --release``::

    SIGNOFF PASS lamp_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults

The checks of the release run:

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    8 of 8 items passed
    PASS  coverage     3 of 3 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        42 of 42 items passed
    PASS  antenna      1 of 1 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  routing      6 of 6 items passed
    PASS  macros       15 of 15 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed

Against release 1.0
-------------------

Both columns come from a release run of the sign-off command on a build from a clean
checkout (runs/release.rst for 1.0), and from the project's scripts on the same
builds. Power by class and unit is in Power by class and unit (runs/power.rst), from
``make power-table`` on each run.

=========================================  ==================  ==================
Figure                                     Release 1.0         Release 1.1
=========================================  ==================  ==================
power, tt_025C_1v80                        87.96 mW            81.36 mW
logic power (all but the SRAMs)            22.39 mW            15.80 mW
flops, clock trees                         12.45, 7.20 mW      6.68, 6.45 mW
slew buffers, other logic                  1.68, 1.06 mW       1.46, 1.21 mW
standard-cell area (sign-off)              503,390 um2         488,804 um2
synthesized logic and gates                165,845 um2         153,067 um2
flops                                      282,745 um2         282,969 um2
slew and capacitance buffers               23,668 um2 (2,458)  17,466 um2 (2,519)
clock trees                                14,639 um2 (605)    21,334 um2 (861)
hold buffers                               7,456 um2 (1,555)   5,082 um2 (815)
hold buffers into the lamp boxes           1,031               19
scan enable, port buffers, antenna,        8,827 um2           8,624 um2
rebuilt logic
gated flops (gates in the RTL)             6,725 (31)          8,603 (62)
flops with a hold multiplexer              3,889               2,597
cells placed, routed                       37,955, 40,242      35,571, 37,984
setup, ss_100C_1v60                        +0.911 ns           +1.092 ns
hold, ff_n40C_1v95                         +0.085 ns           +0.088 ns
copy's unshared clock path, ff             0.751 ns            0.426 ns
capture register insertion, ss             0.964 ns            0.972 ns
smallest trunk clearance, met4             0.60 um             0.60 um
port skew, ss                              0.225 ns            0.238 ns
clock pin slew, tt_025C_1v80               134.6 ps            130.9 ps
static IR drop                             0.52%               0.51%
coverage, lines and branches               99.45%, 97.66%      99.46%, 97.65%
mutants, all and control                   29 of 30, 19 of 20  27 of 30, 19 of 20
=========================================  ==================  ==================

The cell areas by class are the cell census's of each final database (``make
cell-census``), without tie cells, and the counts in brackets are cells.

Project scripts
---------------

Every script of ``make signoff`` passed, and each broken input failed as expected.
Some of their lines::

    check: build/lamp_detector/final.def meets the floorplan and scan targets
    check: chain lengths 1017 to 1410, shift of 1410 cycles
    clock: slow sns_clk capture register insertion 0.948 / 0.972 ns (min / max of 102 flops)
    clock: fast sns_clk capture register insertion 0.382 / 0.395 ns (min / max of 102 flops)
    clock: fast lamp set copy, 1312 flop pairs, unshared clock path at most 0.426 ns (u_blob_path.u_tracker.lamp_set_valid\[13\]$_DFF_P_ to u_pixel_path.u_lamp_marker.box_valid\[13\]$_DFF_PP0_, apart from clkbuf_leaf_4_core_clk_east_035212), launch and capture apart by at most 0.020 ns
    sram slew: slow    worst 0.138 ns at u_blob_path.u_labeler.u_a3.u_macro/addr0[7], driver sky130_fd_sc_hd__sdfxtp_4 at 12.8 um
    sram slew: every SRAM input meets its limit
    sdc: every figure of the plan holds in func
    sdc: every figure of the plan holds in shift
    scan shift PASSED: 8 chains
    xcheck PASSED: no unknown control output after reset
    latency: worst 9 cycles over 30219 pairs
    label: 86688 pixels decided in 1040 back-to-back runs, 38080 foreground, 1508 merges, 65 frames
    gate-assertions: +test=workload,+frames=1,+tail=1 passes
    gate-assertions-broken: the narrow mask gate fails as expected
    views: slow model clock-to-output at pix_* 6.286 ns (pix_data[10]), flat routed design without derates 6.277 ns (pix_data[10]), difference +0.010 ns; with the derates 6.847 ns
    views: netlist 120 output ports, each the only load of its net
    clock-report-broken-copy: the delayed lamp box gate fails as expected

Trunk report
------------

The full output of ``make trunk-report`` on the release layout::

    trunk: core_clk port core_clk: met4 20.6 um, met2 0.2 um; rule clock_trunk (met4 0.60/0.60 um) (met5 3.20/3.20 um); load 0.010 pF; slew 0.097 ns
    trunk: core_clk port core_clk: met4 width 0.60 um, clearance 7.68 um at (1600.57, 20.74) to core_clk_root35208
    trunk: core_clk rise core_clk_root35208: met4 982.1 um, met2 0.5 um, met1 0.5 um; rule clock_trunk (met4 0.60/0.60 um) (met5 3.20/3.20 um); load 0.144 pF; slew 0.240 ns
    trunk: core_clk rise core_clk_root35208: met4 width 0.60 um, clearance 0.60 um at (1604.11, 815.66) to net35045
    trunk: core_clk branch core_clk_west35209: met5 779.0 um, met3 0.2 um, met2 1.0 um, met1 0.5 um; rule clock_trunk (met4 0.60/0.60 um) (met5 3.20/3.20 um); load 0.161 pF; slew 0.262 ns
    trunk: core_clk branch core_clk_west35209: met4 no wire under the rule, clearance 0.68 um at (1598.64, 983.48) to core_clk_root35208
    trunk: core_clk branch core_clk_west35209: met5 width 3.20 um, clearance 10.60 um at (1604.71, 984.30) to core_clk_east35211
    trunk: core_clk branch core_clk_east35211: met5 596.2 um, met4 1.4 um, met3 0.9 um, met2 0.3 um; rule clock_trunk (met4 0.60/0.60 um) (met5 3.20/3.20 um); load 0.148 pF; slew 0.245 ns
    trunk: core_clk branch core_clk_east35211: met4 width 0.60 um, clearance 1.20 um at (1612.80, 984.30) to VDD
    trunk: core_clk branch core_clk_east35211: met5 width 3.20 um, clearance 10.60 um at (1604.71, 984.30) to core_clk_west35209
    trunk: sns_clk port sns_clk: met5 6.9 um, met4 3.4 um, met3 0.2 um, met2 0.2 um; rule clock_trunk (met4 0.60/0.60 um) (met5 3.20/3.20 um); load 0.017 pF; slew 0.143 ns
    trunk: sns_clk port sns_clk: met4 width 0.60 um, clearance 5.34 um at (11.99, 983.48) to sns_clk_root35213
    trunk: sns_clk port sns_clk: met5 width 3.20 um, clearance 4.69 um at (11.85, 980.90) to sns_clk_root35213
    trunk: sns_clk rise sns_clk_root35213: met5 12.4 um, met4 8.8 um, met2 0.5 um; rule clock_trunk (met4 0.60/0.60 um) (met5 3.20/3.20 um); load 0.034 pF; slew 0.081 ns
    trunk: sns_clk rise sns_clk_root35213: met4 width 0.60 um, clearance 1.15 um at (26.88, 976.34) to sns_clk_capture35221
    trunk: sns_clk rise sns_clk_root35213: met5 width 3.20 um, clearance 4.69 um at (11.85, 980.90) to sns_clk
    trunk: sns_clk branch sns_clk_capture35221: met5 29.7 um, met4 177.5 um, met3 0.5 um, met2 2.5 um; rule clock_trunk (met4 0.60/0.60 um) (met5 3.20/3.20 um); load 0.086 pF; slew 0.154 ns
    trunk: sns_clk branch sns_clk_capture35221: met4 width 0.60 um, clearance 1.15 um at (26.88, 976.34) to sns_clk_root35213
    trunk: sns_clk branch sns_clk_capture35221: met5 width 3.20 um, clearance 5.32 um at (30.13, 912.04) to VDD
    trunk: sns_clk branch sns_clk_main35223: met5 789.4 um, met4 54.4 um, met3 0.5 um, met2 0.3 um, met1 0.5 um; rule clock_trunk (met4 0.60/0.60 um) (met5 3.20/3.20 um); load 0.167 pF; slew 0.270 ns
    trunk: sns_clk branch sns_clk_main35223: met4 width 0.60 um, clearance 0.62 um at (826.26, 927.40) to net34466
    trunk: sns_clk branch sns_clk_main35223: met5 width 3.20 um, clearance 7.00 um at (34.96, 921.40) to sns_clk_capture35221
    trunk: every trunk and port net passes

Views manifest
--------------

The manifest below was written by ``make views-manifest`` in the release build and is
copied here unchanged. Every view, the GDS included, came out bit for bit equal to a
second build of the same flow in another folder.

.. Generated by make views-manifest (flow/views_manifest.py). Do not edit.

Hand-off views
==============

:Commit: d395b21ff3aeb6762d780e846232c08fc2ff7aae
:Results: build/lamp_detector
:Written: 2026-12-21 13:52:02 UTC
:Run: views.sha d8ac8d8ad62a22377557bdbcd4b101ed537e337fad2848f3beaf2ca5f7aef7e8, finish.sha ec5a27cd8e139a157c3a5f9b39f84ee85222a510da36bd91bb20900963c5f95b

=======================  =========  ================================================================
File                     Bytes      SHA-256
=======================  =========  ================================================================
final.gds                126632404  acabf25403a6c1f1fca018fff2caadea48b734c98e749dc8fe798ce7ab994310
lamp_detector.lef        109470     cc4387aa6ee64b1ed4e31b9c66918f45838d96dc154f41656dcb1eb860b9ba0c
lamp_detector_slow.lib   563240     936c60a46dde32f317899e3c90f7a2c574b461b0d8ed28205dc6f4687fbb1e1f
lamp_detector_fast.lib   614480     907f3fc30ac175a65a5c217e9bbad8908feb7bdda03db36f3d40c5585061aa40
final.v                  7577102    8c3bc505cabaccfea5604ae2b67f35b86145d63f6b8448371653609393fc40a5
route_slow.spef          74246733   8665524efd5acd31b6efb3caad4def0cd2c8a003791211399159b65486a843cf
route_typical.spef       72704112   ef955e6f5394b4cb11ec4bca6eca4a1f15224615b0b818f2efaad2a7e6aae391
route_fast.spef          70395061   d66e25c1f3ede5b0f6a705eb8ad3326c3d28e0e777e311d6970a815963398c00
lamp_detector_func.sdc   99350      b3c8ae1f6542f01dfd6bab44e8e73a21c6c7c66d25055d5c6662ea31796d1637
lamp_detector_shift.sdc  119028     4cec1bb5708753ec080d8be9e8523eab4674ee9fafbcb7cf877294bec3459e61
=======================  =========  ================================================================

What was not checked
--------------------

* The sign-off command's notes: the SRAMs are black boxes in DRC and LVS, density was
  not checked, the router's checker skips some LEF58 enclosure rules and held the trunk
  nets to the LEF's spacing rather than their rule, paths through the SRAMs and their
  power rest on typical views and the assumed 4 mW a macro, power leaves out glitches,
  63 compare points of the RTL check rest on random runs, equivalence holds
  ``scan_en`` low and leaves out the scan outputs, shift mode was not searched for
  crossings, and the resets are timed by a maximum delay alone.
* The gated RTL was not proved equal to release 1.0's. An equivalence run against
  commit 508c855 could not pair 897 registers by name, and with resets taken into
  account it failed on the input FIFO's pointers, which have no reset. The assertions
  beside the gates with wider enables and the covers beside the others stand in, run
  by ``make gate-assertions`` on the testbench's twelve runs.
* Three mutants survive the locked testbench: the tracker's start state, a bit of the
  frame resolver's engaged mask, and the clock of one pixel output slot gate inverted
  (with the blob table's ``write_valid`` among the control mutants). No test was added,
  since the testbench is locked for this release.
* The testbench's random-start run judges the valid outputs at the first clock edge,
  before a reset that starts low has acted in simulation. The valid outputs are now
  held low by the reset pin, so the run passes, but its other outputs are not judged
  from a random start.
* ``make views-check`` does not read the GDS, the typical and fast SPEF, or the hold
  figures of the timing models, and does not compare the fast model with the flat
  design. No mirrored instance of the abstract was placed or routed.
* The trunk clearance is measured, not reserved by the flow. Its smallest value is
  0.60 um on met4, exactly the rule. The capture register's insertion is 0.972 ns
  against its 1.0 ns limit.
* 420 of the 815 hold buffers sit on the sensor FIFO's entries, which load from the
  capture register that is clocked early on purpose.
* The outcomes that the test plan lists as not tested by any run.

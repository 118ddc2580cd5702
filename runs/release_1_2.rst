===========
Release 1.2
===========

Release 1.2 of ``lamp_detector`` is commit ea2ebea, tagged ``v1.2``. It adds the frame
summary's ``replaced`` field, the number of valid tracks that new blobs took over in
the frame (Interface of lamp_detector, section Descriptors), as a functional ECO on the
routed release 1.1 layout. The release 1.1 RTL and scripts stay on main, ``make``
rebuilds their database, and the ECO stage starts from it (Specification of
lamp_detector, section Release 1.2 ECO). It was built from a clean checkout with an
empty build folder, and ``make signoff`` judged both the 1.1 base and the ECO layout.
The ECO configuration's release run passed on that build.

What changed:

* The patch in eco/: the tracker's 5-bit count, the summary's bits 4:0, the reference
  model, the cases and the testbench's directed checks of the field.
* The functional ECO stage (flow/functional_eco.tcl, with its procedures in the flow's
  ECO file) and the patch of new logic that flow/eco_cones.py finds.
* The ECO's sign-off configuration, signoff/lamp_detector_eco.toml, with the locked
  limits, the frozen start and the plan's goals.
* Two mutants that survived release 1.1 are caught by a timed comb frame in the basic
  case of the base testbench, which also reads its cases from a folder that ``+cases``
  names.

The change and the ECO plan were reviewed before the ECO was signed off (Design review
of lamp_detector, section Release 1.2 change and ECO).

Commands
--------

The commands that rebuild the release are these. The run recorded here departed from
them, as the paragraph below the commands says.

::

    git clone REPOSITORY lamp_detector && cd lamp_detector && git checkout ea2ebea
    mkdir -p /var/cache/lamp_detector/release12
    ln -s /var/cache/lamp_detector/release12 build      # empty
    make signoff
    signoff run signoff/lamp_detector_eco.toml --release

All ran on one machine with 15 cores and 47 GB, one sign-off run at a time. Synthesis
and every session of the router ran at 8 threads, the simulator at 3, and the sign-off
command chose its own parallelism. A CI rehearsal of commit ea2ebea (``.ci/run`` on a
clean clone with an empty home folder, 20 steps passed in 14 min 42 s) shared the
machine with the end of the base sign-off run and the start of the ECO's.

``make signoff`` did not run to its end in one call. It started from a clean clone of
commit 3f5b1cd at 17:59:37, with an empty build folder. At 18:12:27, while its release
1.1 sign-off run was going, a stray kill meant for the ECO scripts of a development
build matched the recipe's command line and ended the ``make signoff`` process. The
sign-off run went on to its end. The clone was then moved forward to commit b6bda91
(18:12:33) and to ea2ebea (18:25:21), which change only what the ECO part reads, and
the base scripts named below: the ECO start's default in flow/eco.mk, which the
second make calls of the ECO scripts need, the chain and label checks' choice of
chains and files on the ECO layout, the CI's package list and ``make eco-paths``. The
rest of the recipe was then run on the same build at commit ea2ebea, command by
command as the recipe gives them: ``make eco-views``, the 20 ECO scripts through the
second make call, the three base scripts that ea2ebea changes (the broken chain copy,
the label check and its broken copy, all passed), and the ECO configuration's sign-off
run. The release run followed.

==================================  ===========================  ===========================  ===========
Run                                 Start (UTC)                  End (UTC)                    Wall time
==================================  ===========================  ===========================  ===========
make signoff, build and base        2026-12-21 17:59:37          2026-12-21 18:09:24          9 min 47 s
scripts
base sign-off run (1.1 layout)      2026-12-21 18:09:24          2026-12-21 18:54:55          45 min 31 s
make eco-views                      2026-12-21 18:35:43          2026-12-21 18:37:11          1 min 28 s
ECO scripts                         2026-12-21 18:41:55          2026-12-21 18:45:34          3 min 39 s
ECO sign-off run                    2026-12-21 18:55:10          2026-12-21 19:39:37          44 min 27 s
signoff run --release (ECO)         2026-12-21 19:39:37          2026-12-21 20:28:00          48 min 23 s
==================================  ===========================  ===========================  ===========

Verdicts
--------

The release 1.1 base's sign-off run, in ``make signoff``::

    SIGNOFF PASS lamp_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ECO configuration's sign-off run::

    SIGNOFF PASS lamp_detector_eco: 31 passed; not applicable: rebuilt, levels, faults

``signoff run signoff/lamp_detector_eco.toml --release``::

    SIGNOFF PASS lamp_detector_eco: 31 passed; not applicable: rebuilt, levels, faults

The checks of the ECO configuration's sign-off run:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  crossings    8 of 8 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      12 of 12 items passed
    PASS  grid         7 of 7 items passed
    PASS  slack        42 of 42 items passed
    PASS  antenna      1 of 1 items passed
    PASS  placement    4 of 4 items passed
    PASS  coverage     3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  frozen       8 of 8 items passed
    PASS  routing      6 of 6 items passed
    PASS  macros       15 of 15 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  lvs          12 of 12 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed

The ECO against its plan
------------------------

The patch (flow/eco_cones.py on the routed 1.1 netlist and the patched RTL's netlist)
held 5 new registers, 43 new gates and 10 changed register inputs, the active and
pending summaries' bits 4:0. The 10 gates that had fed those bits were removed. The
five flops sit on the tracker's gate, on two of its leaves, and joined five of the six
``core_clk`` chains, which now hold 1,410 or 1,411 flops. Two joins lie 301 and 377 um
from their chain and took a buffer at each end. The stage's first repair round sized
up two new gates that broke their slew limit, and no hold repair was needed.

==========================  =========================  ===============  ===============
Figure (sign-off frozen)    Plan                       Goal             Release 1.2
==========================  =========================  ===============  ===============
cells added                 48 patch cells, 4 link     at most 70       52
                            buffers, up to 15 repair
cells removed               the 10 dead gates          at most 10       10
cells resized               none                       0                0
cells moved                 none                       0                0
nets rerouted               about 55 new, 60 start,    at most 200      155
                            leaves, links, neighbours
==========================  =========================  ===============  ===============

Frozen items, all unchanged but for the listed cells: the placement of every start
cell (10 removed gates), the clock tree (5 new sinks), the pins, their order, the
outline, and met5 and via4. The ECO stage touched 65 nets; the other rerouted nets are
start nets whose pins changed and neighbours that the detailed router rewired.

The first ECO layout, before the review's fixes, failed sign-off on three counts: the
new flops' names had lost the escaped brackets that the database gives every name read
from Verilog, so their 21 nets read as partly unrouted in extraction; a scan link of
377 um from a labeler flop broke the 1.0 ns slew limit (1.25 ns); and the frozen table
listed fill, which sign-off does not count. It rerouted 146 nets against the plan's
first estimate of 120, which had left out the new nets that the check counts and the
router's neighbours. The names are now escaped, long links are buffered, the stage
fails on any limit after its final extraction, and the estimate counts both.

Against release 1.1
-------------------

Both columns come from a release run of the sign-off command on a build from a clean
checkout (runs/release_1_1.rst for 1.1), and from the project's scripts on the same
builds.

=========================================  ==================  ==================
Figure                                     Release 1.1         Release 1.2
=========================================  ==================  ==================
setup, ss_100C_1v60                        +1.092 ns           +1.092 ns
hold, ff_n40C_1v95                         +0.088 ns           +0.088 ns
new paths, setup at ss and hold at ff      --                  +6.055 ns, +0.281 ns
power, tt_025C_1v80                        81.36 mW            81.36 mW
standard-cell area (sign-off)              488,804 um2         489,102 um2
cells placed, routed                       35,571, 37,984      35,571, 38,026
registers                                  10,491              10,496
port skew, ss                              0.238 ns            0.238 ns
clock pin slew, tt_025C_1v80               130.9 ps            134.2 ps
static IR drop                             0.51% (9.18 mV)     0.51% (9.18 mV)
capture register insertion, ss             0.972 ns            0.972 ns
copy's unshared clock path, ff             0.426 ns            0.426 ns
smallest trunk clearance, met4             0.60 um             0.60 um
SRAM input slew, ss                        0.138 ns            0.138 ns
SRAM input setup slack, ss                 2.502 ns            2.468 ns
coverage, lines and branches               99.46%, 97.65%      99.69%, 98.17%
mutants, all and control                   27 of 30, 19 of 20  29 of 30, 19 of 20
RTL compare points on random runs          63 of 32,009        59 of 32,024
=========================================  ==================  ==================

The new paths' figures come from ``make eco-paths`` on the ECO layout: the paths that
end at the changed or new register inputs or pass a new cell, with the ECO's extracted
parasitics and the flow's constraints. The worst setup path ends at the active
summary's bit 0 and the worst hold path at the pending summary's bit 1. Power did not
move in the fourth digit: the new flops clock only while the tracker runs.

The changed region
------------------

.. image:: ../doc/images/eco_region.png
   :width: 240
   :alt: the region of the tracker and descriptor output with the ECO's 52 new cells selected

The picture (``make doc/images/eco_region.png``) shows 184 x 526 um around the 52 new
cells, which are selected: the gates and flops beside the tracker and the descriptor
output, and the scan link buffers at the two far chain joins.

Project scripts
---------------

Every script of ``make signoff`` passed on the release 1.1 base and on the ECO layout,
and each broken input failed as expected. Some lines of the ECO layout's scripts::

    check: chain lengths 1017 to 1411, shift of 1411 cycles
    check: build/lamp_detector_eco/final.def meets the floorplan and scan targets
    check: chains on core_clk differ by 3 flops
    clock: slow sns_clk capture register insertion 0.948 / 0.972 ns (min / max of 102 flops)
    clock: fast sns_clk capture register insertion 0.382 / 0.395 ns (min / max of 102 flops)
    clock: fast lamp set copy, 1312 flop pairs, unshared clock path at most 0.426 ns (u_blob_path.u_tracker.lamp_set_valid\[13\]$_DFF_P_ to u_pixel_path.u_lamp_marker.box_valid\[13\]$_DFF_PP0_, apart from clkbuf_leaf_4_core_clk_east_035212), launch and capture apart by at most 0.020 ns
    trunk: core_clk rise core_clk_root35208: met4 width 0.60 um, clearance 0.60 um at (1604.11, 815.66) to net35045
    trunk: every trunk and port net passes
    sram slew: slow    worst 0.138 ns at u_blob_path.u_labeler.u_a3.u_macro/addr0[7], driver sky130_fd_sc_hd__sdfxtp_4 at 12.8 um
    sram slew: every SRAM input meets its limit
    sdc: every figure of the plan holds in func
    sdc: every figure of the plan holds in shift
    scan shift PASSED: 8 chains
    xcheck PASSED: no unknown control output after reset
    latency: worst 9 cycles over 30219 pairs
    label: 86688 pixels decided in 1040 back-to-back runs, 38080 foreground, 1508 merges, 65 frames
    gate-assertions: +test=workload,+frames=1,+tail=1,+cases=build/lamp_detector_eco/source/tests/cases passes
    views: slow model clock-to-output at pix_* 6.286 ns (pix_data[10]), flat routed design without derates 6.276 ns (pix_data[10]), difference +0.010 ns; with the derates 6.846 ns
    views: netlist 120 output ports, each the only load of its net
    eco paths: setup slack 6.055 ns at slow, ending at the changed registers, to u_blob_path.u_descriptor_output.active[0]$_DFFE_PP_/D
    eco paths: hold slack 0.281 ns at fast, ending at the changed registers, to u_blob_path.u_descriptor_output.pending[1]$_DFF_P_/D

The trunk report of the ECO layout equals release 1.1's line for line
(runs/release_1_1.rst, section Trunk report): the ECO touched no trunk and no net on
met5. The ECO scripts ran on the patched RTL and testbench where they simulate RTL
(four-state, latency, label decision and the clock gates' assertions), and on the
ECO's netlist, DEF and views elsewhere. The broken inputs that patch the RTL or the
constraints (four-state, latency, label, assertions and constraint checks) ran on the
release 1.1 base only: their checkers are the same, and the ECO's patched sources
are not what they patch.

The start database
------------------

``make signoff`` rebuilt the release 1.1 database from the frozen RTL and scripts, and
the ECO started from it. The manifest of its views, written by ``make views-manifest``
in the release build and copied here unchanged, equals release 1.1's record
(runs/release_1_1.rst, section Views manifest) in every checksum, the GDS included.
Its Run line differs from 1.1's, because each stage's input stamp lists every file of
the flow library, and the library's ECO file gained the functional stage's procedures
after release 1.1's own, which no release 1.1 stage calls.

.. Generated by make views-manifest (flow/views_manifest.py). Do not edit.

Hand-off views
==============

:Commit: 3f5b1cd183cc3afdec515b3252e15baefb5cbaec
:Results: build/lamp_detector
:Written: 2026-12-21 18:04:56 UTC
:Run: views.sha 9bd390d21c604b6a075c41487f822957bab6387ea5530f4d20fd956c5063b3f9, finish.sha 2cd7efd6c11c610d8bbc9bc049aa4b241db4aa391bf2e61fd0ab39dd3aeb0b94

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

Views manifest
--------------

The manifest of the release 1.2 views, written by ``make eco-views`` in the release
build and copied here unchanged. Every view, the GDS included, came out bit for bit
equal to a second build of the ECO in another folder.

.. Generated by make views-manifest (flow/views_manifest.py). Do not edit.

Hand-off views
==============

:Commit: ea2ebea1202774cb5b700e4fa0d0c7aa610eb2f8
:Results: build/lamp_detector_eco
:Written: 2026-12-21 18:37:11 UTC
:Run: views.sha c959ca661c480642aa11a973d7c5471479fa2511529f1f19ad95f16a6fa30719, finish.sha bb74ec5e5dc9bbe2f2b74a5a085ea955a259ff8a221dd0107b37dbbf7157ff12

=======================  =========  ================================================================
File                     Bytes      SHA-256
=======================  =========  ================================================================
final.gds                126748624  85368b07d1d563e304229541757b45361bbe0abcaa59492c5412fe1df5dcd422
lamp_detector.lef        109470     cc4387aa6ee64b1ed4e31b9c66918f45838d96dc154f41656dcb1eb860b9ba0c
lamp_detector_slow.lib   563318     1a3b59f33bfe0519c2f50b20c0832094b875c8c7a8ecdc2e32cfab843506c611
lamp_detector_fast.lib   614483     100a37b07737a3e85a31a89a11e2677bbe97b0e2ee107f71d037cda23cad0e1f
final.v                  7583341    050f9a6a740bc20a96ab9b26fef58753dbd7787bcb5dc5257afe490622b3fde3
route_slow.spef          74533914   7b7fd12d70cf24d784bfdbb84c0aa53377761f8a08872f1296d3d2a777e48504
route_typical.spef       72976627   fd590c1db5e43b987a1d67d8dfdadedcdbc3accd118dc292dea268938db47c67
route_fast.spef          70650794   9b08d81a09f0511d53723c53ff288590a9fe7c147f3b89302f934d59988572f9
lamp_detector_func.sdc   99350      b3c8ae1f6542f01dfd6bab44e8e73a21c6c7c66d25055d5c6662ea31796d1637
lamp_detector_shift.sdc  119028     4cec1bb5708753ec080d8be9e8523eab4674ee9fafbcb7cf877294bec3459e61
=======================  =========  ================================================================

Make signoff in one call
------------------------

``make signoff`` was then run once, end to end, on a clean clone of commit ea2ebea with
an empty build folder (``/var/cache/lamp_detector/r12once_build``), as the Commands
section gives it. It ran from 2026-12-21 20:49:30 to 22:39:45 UTC and ended with exit
code 2 and ``6 failed``. The machine also carried the development runs of release 1.3
at the time, at eight threads and more beside the sign-off command's own.

==================================  ===================  ===================  ===========
Part of the recipe                  Start (UTC)          End (UTC)            Verdict
==================================  ===================  ===================  ===========
build to GDS, views and manifest    20:49:30             20:52:37             passed
base scripts (25)                   20:52:37             20:57:00             all passed
base sign-off run                   20:57:00             21:55:22             SIGNOFF FAIL
make eco-views                      21:55:22             21:56:54             passed
ECO scripts (20)                    21:56:54             21:59:05             15 passed, 5
                                                                              failed
ECO sign-off run                    21:59:05             22:39:45             SIGNOFF PASS
==================================  ===================  ===================  ===========

The base sign-off run failed on one item of gatesim, and passed every other check::

    FAIL  gatesim      23 of 24 items passed, 1935 s
            fail final/test=workload,frames=1,tail=1: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
    SIGNOFF FAIL lamp_detector (not signed off): 29 passed; failed: gatesim; not applicable: frozen, rebuilt, levels, faults

The workload run on the final netlist reached no verdict within the command's 20
minutes, from any of its four starts, while the same run on the synthesized netlist
and the other eleven runs on both netlists passed. That run passed in the earlier base
sign-off run of this release (section Verdicts), on the same netlist, whose views
equal the record's. It was not run again alone, so the cause is taken, not shown, to be
the machine's load. The figures of the run equal those of release 1.1: setup
+1.092 ns, hold +0.088 ns, 81.36 mW, 488,804 um2 of cells.

The ECO configuration's sign-off run passed every check::

    SIGNOFF PASS lamp_detector_eco: 31 passed; not applicable: rebuilt, levels, faults

Five ECO scripts failed, and their failure is the recipe's. The ECO make calls take the
patched RTL's file list from the patched copy's design file when make reads the
recipe, and in a clean build that copy does not yet exist then, since ``make
eco-views`` writes it later in the same recipe. The four simulations (``xcheck``,
``latency-check``, ``label-check``, ``gate-assertions``) therefore compiled their
testbenches without RTL (``no module ... is named lamp_detector``), and ``sdc-check``
stopped on a synthesis without files. In the earlier run these scripts ran after the
copy existed, and passed. Release 1.3 builds the change from its own RTL and has no
ECO configuration, so the fault is not carried on. The other fifteen ECO scripts
passed, each broken input among them failing as expected, and so did all 25 base
scripts.

Both manifests that the run wrote, ``build/lamp_detector`` (the release 1.1 base) and
``build/lamp_detector_eco`` (release 1.2), equal the manifests above in every checksum,
the GDS included.

What was not checked
--------------------

* ``make signoff`` did not pass in one call. The run of section Make signoff in one
  call failed on its own recipe (five ECO scripts without their RTL) and on the base
  sign-off run's gate-level workload run, which reached no verdict under load. Every
  step passed on one build from a clean clone in the earlier run, the base ones at
  commit 3f5b1cd and the ECO ones at ea2ebea, whose differences the base part does not
  read. The gate-level workload run was not repeated alone on the second build.
* The sign-off command's notes: the SRAMs are black boxes in DRC and LVS, density was
  not checked, the router's checker skips some LEF58 enclosure rules and held the trunk
  nets to the LEF's spacing rather than their rule, paths through the SRAMs and their
  power rest on typical views and the assumed 4 mW a macro, power leaves out glitches,
  59 compare points of the RTL check rest on random runs, equivalence holds
  ``scan_en`` low and leaves out the scan outputs, shift mode was not searched for
  crossings, and the resets are timed by a maximum delay alone.
* The ECO's limits (Specification of lamp_detector, section What the ECO does not
  reach): start paths were not repaired, the clock tree was not rebalanced, the chains
  were not reordered, and the signature match rests on sign-off's equivalence check.
  No proof compares the patched RTL with the release 1.1 RTL outside the changed
  field.
* Two mutants survive the testbenches (29 of 30 and 19 of 20 on both configurations):
  the tracker's start state stuck in the cycle that clears the new-track marks, and
  the blob table's ``write_valid`` without its reset. Trials on the mutated designs
  showed no output change in any run, and no proof was made (Test plan of
  lamp_detector, section Coverage and mutants).
* The testbench's runs took 49 s (base) and 49 s (release 1.2) in the bench
  check, over the 40 s that the sign-off command suggests.
* The release 1.2 testbench's cut-short resolve is certain only while ``pix_ready``
  stays high, as it does in that run. A core reset's place inside tracking is checked
  to fall during tracking, not in one step of it.
* The new paths' figures of ``make eco-paths`` are the flow's timing of the ECO layout,
  not sign-off's, which times every path and passed.
* ``make views-check`` does not read the GDS, the typical and fast SPEF, or the hold
  figures of the timing models, and does not compare the fast model with the flat
  design. No mirrored instance of the abstract was placed or routed.
* The trunk clearance is measured, not reserved by the flow. Its smallest value is
  0.60 um on met4, exactly the rule. The capture register's insertion is 0.972 ns
  against its 1.0 ns limit.
* 420 of the 815 hold buffers of release 1.1 sit on the sensor FIFO's entries, which
  load from the capture register that is clocked early on purpose. The ECO added none.

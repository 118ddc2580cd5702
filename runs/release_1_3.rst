===========
Release 1.3
===========

Release 1.3 of ``lamp_detector`` is commit 12c0f1f, tagged ``v1.3``. It respins the
base layers of release 1.2 as a new stepping. The frame summary's ``replaced`` field,
which release 1.2 added by a functional ECO, is now part of the RTL, and the layout is
built anew on the same floorplan, pins and power grid, with spare cells for later
metal-only changes. It was built from a clean checkout with an empty build folder,
``make signoff`` passed in one call, and the release run passed on the same build.

What changed:

* The RTL, model, cases and testbench of release 1.2's patch are main's. The patch,
  the ECO configuration and the ECO steps of ``make signoff`` left main; the ECO
  stage's scripts stay in the flow library for the next functional change.
* The sensor FIFO's entries and the configuration registers load from the capture
  register on the falling edge of ``sns_clk``, through a clock inverter ahead of each
  unit's gates (Specification of lamp_detector, section Clock structure). Each
  ``sns_clk`` chain shifts its falling-edge flops first (section Modes and test).
* 29 groups of spare cells, 725 cells in 4,608.2 um2, placed after global placement,
  tied, kept from optimization, the flops on ``core_clk`` in the chains, with a report
  that holds every later database to the plan (section Spare cells).
* The route and ECO stages reserve the trunks' double spacing with routing blockages
  while the nets beside the trunks are routed again, and stop on any clearance under
  the rule (section Clock structure, runs/trunk_clearance.rst).
* Every signal pin stands where release 1.2 has it, from a plan generated from release
  1.2's final DEF (section Floorplan).
* The chains are stitched by the flow again, so the ECO's two long scan links are gone.
* The testbench checks that no SRAM is written while the core is in reset, which
  catches the blob table's ``write_valid`` without its reset (Test plan of
  lamp_detector, section SRAM writes in reset).

The spares, the falling-edge writes and the trunk reservation were reviewed before the
release run (Design review of lamp_detector, section Release 1.3 respin, T1 to T6),
and the spare plan was changed after it.

Commands
--------

::

    git clone REPOSITORY /work/r13w && cd /work/r13w && git checkout 12c0f1f
    mkdir -p /var/cache/lamp_detector/r13w_build
    ln -s /var/cache/lamp_detector/r13w_build build      # empty
    make signoff
    signoff run signoff/lamp_detector.toml --release

Both ran on one machine with 15 cores and 47 GB, one after the other, with nothing
else running. Synthesis and every session of the router ran at 8 threads (4 in the
constraint and clock scripts), the simulator at 3, and the sign-off command chose its
own parallelism.

========================  ===========================  ===========================  ===========
Run                       Start (UTC)                  End (UTC)                    Wall time
========================  ===========================  ===========================  ===========
make signoff              2026-12-22 01:02:43          2026-12-22 01:46:40          43 min 57 s
signoff run --release     2026-12-22 01:46:40          2026-12-22 02:23:14          36 min 34 s
========================  ===========================  ===========================  ===========

``make signoff`` built the kit copies, synthesis, floorplan, placement, clock trees,
routing, the ECO stage, the final database, the GDS, every view and the manifest in
its first 3 min 16 s (the manifest was written at 01:05:59), ran the project's 28
scripts and broken inputs in the next 3 min 36 s, and started the whole sign-off run at
01:09:35. The release run judged the same build folder again.

A second build came first. A clean clone of the same commit in
/var/cache/lamp_detector/r13z, with the empty build folder
/var/cache/lamp_detector/r13z_build, ran the same ``make signoff`` in one call from
00:14:56 to 00:56:39 (41 min 43 s), with ``0 failed`` and SIGNOFF PASS (29 passed). In
that clone the sign-off command found no locked limits to compare the project's with,
so its lock check was not applicable. Its release run was stopped after five minutes,
and the release ran in the clone above, where the lock check compares the project's
limits with the locked ones and passed. The second build's views equal the release
build's in every checksum (section Views manifest).

After the release run, a rehearsal of CI on commit 7cbacb8, which adds only this record
and documents to the release commit (``.ci/run`` on a clean clone with an empty home
folder), passed its 21 steps in 708 s.

Verdicts
--------

``make signoff``::

    SIGNOFF PASS lamp_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults
    0 failed

``signoff run signoff/lamp_detector.toml --release``::

    SIGNOFF PASS lamp_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults

The checks of the release run, without their notes, which name what each check left
out (section What was not checked gives those that bear on the release)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    6 of 6 items passed, 39 s
    PASS  bench        16 of 16 items passed, 71 s
    PASS  equiv        6 of 6 items passed, 110 s
    PASS  crossings    8 of 8 items passed, 123 s
    PASS  grid         7 of 7 items passed, 205 s
    PASS  parasitics   3 of 3 items passed, 206 s
    PASS  electrical   19 of 19 items passed, 207 s
    PASS  coverage     3 of 3 items passed, 212 s
    PASS  corners      12 of 12 items passed, 215 s
    PASS  slack        42 of 42 items passed, 216 s
    PASS  placement    4 of 4 items passed, 242 s
    PASS  antenna      1 of 1 items passed, 300 s
    PASS  constrained  19 of 19 items passed, 386 s
    PASS  exceptions   3 of 3 items passed, 386 s
    PASS  clocks       16 of 16 items passed, 386 s
    PASS  sdc          23 of 23 items passed, 387 s
    PASS  macros       15 of 15 items passed, 413 s
    PASS  routing      6 of 6 items passed, 556 s
    PASS  mutants      2 of 2 items passed, 848 s
    PASS  rtl          7 of 7 items passed, 927 s
    PASS  lvs          12 of 12 items passed, 1234 s
    PASS  power        4 of 4 items passed, 1242 s
    PASS  gatesim      24 of 24 items passed, 1248 s
    PASS  ir           2 of 2 items passed, 1325 s
    PASS  drc          3 of 3 items passed, 2181 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s

Against release 1.2
-------------------

The release 1.2 column comes from its release run and the project's scripts on its
build (runs/release_1_2.rst), the hold buffers by unit from the cell census of the
release 1.1 layout that release 1.2 kept (the ECO added no hold buffer). The release
1.3 column comes from the release run above and from the project's scripts and the
cell census on the same build.

=========================================  ==================  =====================
Figure                                     Release 1.2         Release 1.3
=========================================  ==================  =====================
setup, ss_100C_1v60, worst path            +1.092 ns           +0.260 ns (scan input)
setup, ss_100C_1v60, other paths           +1.092 ns           +1.340 ns
hold, ff_n40C_1v95                         +0.088 ns           +0.085 ns
power, tt_025C_1v80                        81.36 mW            81.58 mW
standard-cell area (sign-off)              489,102 um2         492,439 um2, 4,608 of
                                                               it spares
cells placed, routed (census, spares       35,571, 38,026      35,462, 37,923, and
apart)                                                         725 spares
registers                                  10,496              10,496, and 58 spare
                                                               flops
hold buffers                               815, 5,082 um2      554, 2,572 um2
slew buffers                               2,519, 17,466 um2   2,506, 16,889 um2
clock tree cells                           861, 21,334 um2     909, 21,793 um2
port skew, ss                              0.238 ns            0.316 ns
clock pin slew, tt_025C_1v80               134.2 ps            149.4 ps
static IR drop                             0.51% (9.18 mV)     0.51% (9.16 mV)
capture register insertion, ss             0.972 ns            0.982 ns
copy's unshared clock path, ff             0.426 ns            0.424 ns
smallest trunk clearance, met4             0.60 um             0.68 um (trunk to
                                                               trunk), 0.85 um to
                                                               another net
SRAM input slew, ss                        0.138 ns            0.132 ns
SRAM input setup slack, ss                 2.468 ns            2.028 ns
scan chains                                1,410/1,411 and     1,419/1,420 and
                                           1,017/1,018         1,017/1,018
coverage, lines and branches               99.69%, 98.17%      99.69%, 98.17%
mutants, all and control                   29 of 30, 19 of 20  28 of 30, 20 of 20
RTL compare points on random runs          59 of 32,024        59 of 32,024
=========================================  ==================  =====================

Every target of the README's table at release 1.2 still holds. Two figures came closer
to their limits. The clock pin slew at the typical corner is 149.4 ps against 150 ps,
at ``labeler.update_fresh``, on a tree that now also carries the spare flops and the
inverted branches of the sensor domain. The SRAM input setup slack at the slow corner
fell by 0.44 ns, at ``addr1[3]`` of B2, with 2.028 ns left; its cause was not traced.
The cell area grew by 3,337 um2, less than the spares' 4,608 um2, because the hold
buffers fell by 2,510 um2 and the slew buffers by 577 um2. Power rose by 0.22 mW.

Setup
~~~~~

The worst setup path of release 1.3 runs from ``scan_in[6]`` to the first flop of
chain 6, a FIFO entry on the falling edge, in the functional mode at the slow corner.
The constraints hold the scan ports to 40% of the period in that mode too, so the path
has the half cycle to the falling edge less 10.8 ns of input delay, and the scan input
pin stands on the south edge, about 2.7 mm from the FIFO at the west edge. The block's
logic paths keep the slack of release 1.2. In shift mode, at 40 ns, the same path has
+1.566 ns at the slow corner.

Hold buffers by unit
~~~~~~~~~~~~~~~~~~~~

=========================  ===========  ===========
Unit (flops the buffers    Release 1.2  Release 1.3
lead to)
=========================  ===========  ===========
sensor FIFO                420          105
labeler                    78           21
lamp set shift             69           115
configuration registers    54           36
blob table                 41           51
descriptor output          39           6
stream control             29           28
other                      22           42
lamp set copy              19           29
pixel output               19           7
tracker                    17           47
binner                     4            26
frame resolver             3            21
lamp marker                1            20
all                        815          554
area                       5,082 um2    2,572 um2
=========================  ===========  ===========

In release 1.2, 260 of the sensor FIFO's buffers stood on the entries' data pins and 59
on their scan inputs, and 95 on the capture register's data pins, which hold the
1.0 ns minimum input delay at the pins. In release 1.3 no buffer stands on an entry's
data pin, 2 stand on entries' scan inputs, and 96 on the capture register's data pins.
The configuration registers' 36 lead to the active set, which loads from the shadow set
on another gate of the same falling edge. The other units' counts move with the new
placement and tree, and the spare flops' scan links account for part of ``other``.

Spare inventory
~~~~~~~~~~~~~~~

The spare report of the release build (``make spare-report`` on the final database)
lists 29 groups, each of 1 ``sdfxtp_1``, 1 ``sdfrtp_1``, 5 ``nand2_1``, 5 ``nor2_1``, 4
``o21ai_1``, 2 ``a22oi_1``, 4 ``inv_1``, 2 ``buf_2`` and a ``conb_1`` tie: 725 cells in
4,608.2 um2, every one at its planned place, tied and kept from optimization. Groups
g00 to g10 share the logic by area, g11 to g16 stand over the tracker, the descriptor
output and the labeler, and g17 to g28 joined for units that found no whole change
within reach. Some of its lines::

    spares: group g06 at (2039.4, 665.0) to (2077.1, 667.8): 1 flop, 1 rflop, 5 nand2, 5 nor2, 4 o21ai, 2 a22oi, 4 inv, 2 buf, 1 tie
    spares: group g14 at (2082.7, 613.4) to (2121.8, 616.1): 1 flop, 1 rflop, 5 nand2, 5 nor2, 4 o21ai, 2 a22oi, 4 inv, 2 buf, 1 tie
    spares: 725 cells in 29 groups, 4608.2 um2
    spares: frame_summary, 133 registers, nearest spare at the worst/typical register (um): flop 144/54, rflop 127/50, nand2 115/46, nor2 114/37, o21ai 134/52, a22oi 127/53, inv 121/50, buf 117/51
    spares: frame_summary, a whole change within 140 um at 66 of 104 register places (10 um squares)
    spares: tracker, a whole change within 140 um at 97 of 2115 register places (10 um squares)
    spares: descriptor_output, a whole change within 140 um at 123 of 321 register places (10 um squares)
    spares: labeler, a whole change within 140 um at 70 of 940 register places (10 um squares)
    spares: blob_table, a whole change within 140 um at 4 of 355 register places (10 um squares)
    spares: binner, a whole change within 140 um at 19 of 158 register places (10 um squares)

Each unit held to the rule finds a whole change of release 1.2's size within 140 um of
at least one of its register places. The typical register of the binner, the blob table
and the pixel output stands 290 to 340 um, 320 to 340 um and 145 to 185 um from the
nearest spare of each kind, so a change there takes legs beyond the reach and spare
buffers on them.


Pins and the abstract
~~~~~~~~~~~~~~~~~~~~~

The floorplan draws every signal pin from the plan generated from release 1.2's final
DEF, and the final DEF's PINS section equals release 1.2's. The abstract
(``lamp_detector.lef``) of the release build differs from release 1.2's only in lines
that give antenna figures: with those left out, the two files are equal line for line,
outline, pins, pin shapes and obstructions. The antenna figures (metal, cut, gate and
diffusion areas and the maximum ratios of 232 pins) follow the routing and the drivers
and receivers at the pins, which the new layout places anew, and the integration notes
say what they mean for the chip's antenna check (Integration notes for lamp_detector,
section Compatibility with release 1.2). The timing models keep their pins and buses,
with new figures. The scan inputs of the two ``sns_clk`` chains, ``scan_in[6]`` and
``scan_in[7]``, now reach a falling-edge flop first, so their arcs in the models are
checked against the falling edge of ``sns_clk``.

The layout
----------

.. image:: ../doc/images/routed.png
   :width: 480
   :alt: the routed release 1.3 layout

The picture (``make doc/images/routed.png``) is drawn from the release build's final
DEF.

Project scripts
---------------

Every script of ``make signoff`` passed on the release build, and each broken input
failed as expected: the log lists 28 scripts and the sign-off run, and ends in ``0
failed``. Some lines of the scripts on the release layout::

    check: chain lengths 1017 to 1420, shift of 1420 cycles
    check: build/lamp_detector/final.def meets the floorplan and scan targets
    clock: slow sns_clk capture register insertion 0.960 / 0.982 ns (min / max of 102 flops)
    clock: fast sns_clk capture register insertion 0.386 / 0.398 ns (min / max of 102 flops)
    clock: fast lamp set copy, 1312 flop pairs, unshared clock path at most 0.424 ns (u_blob_path.u_tracker.lamp_set_boxes\[1277\]$_DFF_P_ to u_pixel_path.u_lamp_marker.boxes\[31\]\[37\]$_DFF_P_, apart from clkbuf_leaf_21_core_clk_east_035325), launch and capture apart by at most 0.028 ns
    trunk: core_clk rise core_clk_root35321: met4 width 0.60 um, clearance 0.68 um at (1598.36, 981.73) to core_clk_west35322
    trunk: every trunk and port net passes
    sram slew: slow    worst 0.132 ns at u_blob_path.u_labeler.u_a3.u_macro/din0[3], driver sky130_fd_sc_hd__buf_2 at 8.0 um
    sram slew: slow    setup worst slack 2.028 ns at u_blob_path.u_tracker.u_b2.u_macro/addr1[3]
    sram slew: every SRAM input meets its limit
    sdc: every figure of the plan holds in func
    sdc: every figure of the plan holds in shift
    scan shift PASSED: 8 chains
    xcheck PASSED: no unknown control output after reset
    latency: worst 9 cycles over 30219 pairs
    label: 86688 pixels decided in 1040 back-to-back runs, 38080 foreground, 1508 merges, 65 frames
    gate-assertions: +test=workload,+frames=1,+tail=1 passes
    views: slow model clock-to-output at pix_* 6.345 ns (pix_line_end), flat routed design without derates 6.340 ns (pix_line_end), difference +0.005 ns; with the derates 6.917 ns
    views: netlist 120 output ports, each the only load of its net
    spares: 725 cells in 29 groups, 4608.2 um2
    reset-writes-broken: the unreset write_valid fails as expected

The route and ECO stages' own clearance check printed ``smallest trunk clearance on met4
0.68 um ... between core_clk_west35322 and core_clk_root35321`` and ``no shape within
4.80 um of a trunk on met5``, after routing 4 nets again beside 492 blockages.

Views manifest
--------------

The manifest of the release views, written by ``make views-manifest`` in the release
build and copied here unchanged. The second build of the same commit
(/var/cache/lamp_detector/r13z_build, section Commands) wrote views equal to these in
every checksum, the GDS included, and its manifest differs only in the time it was
written (00:17:59). Before these two builds, a clean clone of commit d13bba4, whose
flow, RTL and constraints equal the release commit's, and the development build of
commit 63bd109 had written views with the same checksums; their build folders no longer
exist. ``make views-check`` read every view back in a fresh session of the router, and
each broken view copy failed as expected.

.. Generated by make views-manifest (flow/views_manifest.py). Do not edit.

Hand-off views
~~~~~~~~~~~~~~

:Commit: 12c0f1f7aead79b9b1c1f1e7f32a13ecf61adc53
:Results: build/lamp_detector
:Written: 2026-12-22 01:05:59 UTC
:Run: views.sha 9e2db1cbd8f596292ea827e2b23cdb7e3c8474f7639ed6c97b578943e0985e8d, finish.sha c30a7331bb1f34969ed455f900ce51eeac89a48f6cca36bd7d634da539ca2498

=======================  =========  ================================================================
File                     Bytes      SHA-256
=======================  =========  ================================================================
final.gds                126495354  b4d58dcc4d9c87d46d9f8da80d0f9bb866f6473452dc70c41e1b8a039688657d
lamp_detector.lef        110195     3adfd8f2b6c5b50cebadfab266d9f8ee6424b269f54c60e60130402e33c853a8
lamp_detector_slow.lib   559187     96befaca67a338a2451a379e3a59bb18de127e231cc53ce3de5cef32aa441697
lamp_detector_fast.lib   605109     cece1c750643c07a3b6cae3dd8b61917c07a35e1f430003e3cda90d9bdf2a51d
final.v                  7676437    01eecd973b700caada4950112a04f26d94b3b5d7736097b5aeb228edaa28011e
route_slow.spef          74841648   8fa191177cfeaf56843b3107565cdf6f401ba1474c4d8efc9acad7d78bfec6a9
route_typical.spef       73300175   352ac739ae44703cb9201193feb5cf6068a3bded317d4ddaa120a38285c6c769
route_fast.spef          70982348   d525f4950de860a9cc0e4021dd94e6e8a4019166dc986d8b2a44b9b4f9c70ee5
lamp_detector_func.sdc   98498      f288889c44719f2fa140c848d100299256e418895b1432a706a57f8540c0bae8
lamp_detector_shift.sdc  116328     258acc6bcee097a05b867c4aa6c99677b5b34e50522774fa562b8df2d75793bd
=======================  =========  ================================================================

What was not checked
--------------------

* The sign-off command's notes: the SRAMs are black boxes in DRC and LVS, density was
  not checked, the router's checker skips some LEF58 enclosure rules and holds the trunk
  nets to the LEF's spacing rather than their rule (the flow's own check and the trunk
  report hold them to the rule), paths through the SRAMs and their power rest on
  typical views and the assumed 4 mW a macro, power leaves out glitches, 59 compare
  points of the RTL check rest on random runs, equivalence holds ``scan_en`` low and
  leaves out the scan outputs, shift mode was not searched for crossings, and the
  resets are timed by a maximum delay alone.
* No metal-only change was made with the spares. The spare report reads no list of
  used spares, and the metal-only ECO procedure of the specification is not built
  (Design review of lamp_detector, T3 and T4). The reach rests on the flow's wire
  estimate, and a change at a register far from a whole group takes spare buffers.
* Two mutants survive (28 of 30 and 20 of 20): the tracker's start state stuck in the
  clear of the new-track marks, and the configuration registers' clock inverter
  bypassed. Neither can change an output in a simulation without delays, and no
  proof was made (Test plan of lamp_detector, section Coverage and mutants).
* The testbench's runs took 46 s in the bench check, over the 40 s guide.
* Trunk-to-trunk clearance is checked, not reserved.
* The cause of the SRAM setup slack's drop at B2 was not traced.
* ``make views-check`` does not read the GDS, the typical and fast SPEF, or the hold
  figures of the timing models, and does not compare the fast model with the flat
  design. No mirrored instance of the abstract was placed or routed.

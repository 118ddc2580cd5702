===========
Release 1.0
===========

Release 1.0 of ``lamp_detector`` is commit 508c855, tagged ``v1.0``. It was built from a
clean checkout with an empty build folder, and both ``make signoff`` and the sign-off
command's release run passed on that build. Its views are the ones listed below.

The layout is the one of the second whole sign-off run (runs/closure.rst) with the
seven output port buffers of the ECO stage (runs/port_buffers.rst). The RTL and the
outline are those frozen before it.

Commands
--------

::

    git clone REPOSITORY lamp_detector && cd lamp_detector && git checkout 508c855
    mkdir -p /var/cache/lamp_detector/release
    ln -s /var/cache/lamp_detector/release build      # empty
    make signoff
    signoff run signoff/lamp_detector.toml --release

Both ran on one machine with 15 cores and 47 GB, one after the other, with no other
build or sign-off run alongside. Synthesis and every session of the router ran at 8 threads (``THREADS``
in the make include), the simulator at 3, and the sign-off command chose its own
parallelism.

========================  ===========================  ===========================  ===========
Run                       Start (UTC)                  End (UTC)                    Wall time
========================  ===========================  ===========================  ===========
make signoff              2026-12-21 06:47:32          2026-12-21 07:36:19          48 min 47 s
signoff run --release     2026-12-21 07:36:21          2026-12-21 08:19:22          43 min 1 s
========================  ===========================  ===========================  ===========

``make signoff`` built the kit copies, synthesis, floorplan, placement, clock trees,
routing, the ECO stage, the final database, the GDS, every view and the manifest in
its first three minutes, ran the project's scripts and their broken inputs, and then
the whole sign-off run. The release run judged the same build folder again, and its
figures and notes equal those of the run inside ``make signoff``, the simulation time
aside.

Verdicts
--------

``make signoff``::

    SIGNOFF PASS lamp_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults
    0 failed

``signoff run signoff/lamp_detector.toml --release``::

    SIGNOFF PASS lamp_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults

The checks of the release run:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  crossings    8 of 8 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        42 of 42 items passed
    PASS  placement    4 of 4 items passed
    PASS  antenna      1 of 1 items passed
    PASS  grid         7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  macros       15 of 15 items passed
    PASS  routing      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  lvs          12 of 12 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed

Not applicable, as the command states: frozen (no ECO configuration freezes this
design), rebuilt (no committed view is compared), levels (no macro is a hardened block
of the project) and faults (the project lists no fault of its own). The record check
found all 17 figures within 2% of runs/signoff.csv.

Figures
-------

From the release run's report:

=========================================  ==================================
Figure                                     Value
=========================================  ==================================
setup, worst mode, ss_100C_1v60            +0.911 ns
hold, worst mode, ff_n40C_1v95             +0.085 ns
port skew at ss, core_clk and sns_clk      0.225 ns, 0.093 ns
mean clock arrival at ss, core and sns     3.364 ns, 2.458 ns
clock pin slew, tt_025C_1v80               134.6 ps
worst data slew, ss_100C_1v60              0.111 ns (C1's addr0[4])
static IR drop, VDD and VSS                0.516%, 0.475%
power, tt_025C_1v80                        87.96 mW (65.56 mW of it the SRAMs'
                                           assumed share)
cells placed, cell area                    40,242, 503,443 um2
wire length                                2,348,012 um
die area                                   5,589,377 um2
DRC markers, router violations             0, 0
coverage, lines and branches               99.45%, 97.66%
mutants, all and control                   29 of 30, 19 of 20
gate-level runs                            24 of 24
rtl compare points on random runs          57 of 32,009
=========================================  ==================================

Project scripts
---------------

Every script of ``make signoff`` passed, and each broken input failed as expected.
Some of their lines::

    check: build/lamp_detector/final.def meets the floorplan and scan targets
    check: chain lengths 1017 to 1410, shift of 1410 cycles
    clock: slow sns_clk capture register insertion 0.950 / 0.964 ns (min / max of 102 flops)
    clock: fast sns_clk capture register insertion 0.383 / 0.390 ns (min / max of 102 flops)
    sram slew: slow    worst 0.118 ns at u_pixel_path.u_binner.u_b1.u_macro/din0[13], driver sky130_fd_sc_hd__buf_2 at 10.3 um
    sram slew: every SRAM input meets its limit
    sdc: every figure of the plan holds in func
    sdc: every figure of the plan holds in shift
    scan shift PASSED: 8 chains
    xcheck PASSED: no unknown control output after reset
    latency: worst 9 cycles over 30219 pairs
    label: 86688 pixels decided in 1040 back-to-back runs, 38080 foreground, 1508 merges, 65 frames
    views: LEF VDD (USE POWER) 38 pins on met5 at the west and east edges, final.def 38 met5 strap ends there
    views: LEF obstructions cover the die on li1 and met1 to met5, and the keep-out (2590.18 1633.92 2890.18 1933.92 um) only on met4 and met5
    views: slow model clock-to-output at pix_* 5.845 ns (pix_line_start), flat routed design without derates 5.840 ns (pix_line_start), difference +0.005 ns; with the derates 6.368 ns
    views: fast model pix_output 2.054 ns, under the slow model's 5.845 ns
    views: func SDC names no other file
    views: shift SDC names no other file
    views: netlist 120 output ports, each the only load of its net
    views: not read back here: final.gds (sign-off streams and checks it), route_typical.spef and route_fast.spef

Trunk report
------------

The full output of ``make trunk-report`` on the release layout::

    trunk: core_clk port core_clk: met4 20.4 um, met3 0.2 um, met2 0.2 um; rule clock_trunk (met4 0.60/0.60 um) (met5 3.20/3.20 um); load 0.010 pF; slew 0.099 ns
    trunk: core_clk port core_clk: met4 width 0.60 um, clearance 7.68 um at (1600.80, 20.74) to core_clk_root36481
    trunk: core_clk rise core_clk_root36481: met4 980.3 um, met3 1.1 um, met2 0.5 um; rule clock_trunk (met4 0.60/0.60 um) (met5 3.20/3.20 um); load 0.126 pF; slew 0.215 ns
    trunk: core_clk rise core_clk_root36481: met4 width 0.60 um, clearance 0.90 um at (1603.10, 984.37) to clknet_1_5__f_clock_gate_drive36502
    trunk: core_clk branch core_clk_west36482: met5 789.4 um, met4 4.1 um, met3 0.5 um, met2 0.3 um, met1 0.1 um; rule clock_trunk (met4 0.60/0.60 um) (met5 3.20/3.20 um); load 0.164 pF; slew 0.267 ns
    trunk: core_clk branch core_clk_west36482: met4 width 0.60 um, clearance 1.10 um at (1602.40, 987.70) to clknet_1_5__f_clock_gate_drive36502
    trunk: core_clk branch core_clk_west36482: met5 width 3.20 um, clearance 6.92 um at (1606.32, 986.00) to core_clk_east36484
    trunk: core_clk branch core_clk_east36484: met5 601.7 um, met4 4.1 um, met3 1.4 um, met2 0.7 um; rule clock_trunk (met4 0.60/0.60 um) (met5 3.20/3.20 um); load 0.153 pF; slew 0.251 ns
    trunk: core_clk branch core_clk_east36484: met4 width 0.60 um, clearance 0.79 um at (2213.59, 989.00) to net34793
    trunk: core_clk branch core_clk_east36484: met5 width 3.20 um, clearance 6.92 um at (1606.32, 986.00) to core_clk_west36482
    trunk: sns_clk port sns_clk: met5 7.4 um, met4 3.9 um, met3 0.2 um, met2 0.2 um; rule clock_trunk (met4 0.60/0.60 um) (met5 3.20/3.20 um); load 0.016 pF; slew 0.141 ns
    trunk: sns_clk port sns_clk: met4 width 0.60 um, clearance 7.15 um at (13.82, 984.30) to VSS
    trunk: sns_clk port sns_clk: met5 width 3.20 um, clearance 8.76 um at (15.64, 984.30) to sns_clk_root36486
    trunk: sns_clk rise sns_clk_root36486: met5 8.3 um, met4 3.6 um, met3 1.6 um, met2 0.5 um; rule clock_trunk (met4 0.60/0.60 um) (met5 3.20/3.20 um); load 0.031 pF; slew 0.078 ns
    trunk: sns_clk rise sns_clk_root36486: met4 width 0.60 um, clearance 1.15 um at (29.90, 983.13) to sns_clk_capture36491
    trunk: sns_clk rise sns_clk_root36486: met5 width 3.20 um, clearance 8.76 um at (15.64, 984.30) to sns_clk
    trunk: sns_clk branch sns_clk_capture36491: met5 48.8 um, met4 182.2 um, met3 1.2 um, met2 1.2 um; rule clock_trunk (met4 0.60/0.60 um) (met5 3.20/3.20 um); load 0.091 pF; slew 0.162 ns
    trunk: sns_clk branch sns_clk_capture36491: met4 width 0.60 um, clearance 0.60 um at (22.22, 810.90) to scan_enable_0_2332010
    trunk: sns_clk branch sns_clk_capture36491: met5 width 3.20 um, clearance 7.68 um at (31.28, 952.34) to VSS
    trunk: sns_clk branch sns_clk_main36493: met5 462.8 um, met4 165.2 um, met3 0.5 um, met2 0.3 um; rule clock_trunk (met4 0.60/0.60 um) (met5 3.20/3.20 um); load 0.122 pF; slew 0.206 ns
    trunk: sns_clk branch sns_clk_main36493: met4 width 0.60 um, clearance 0.99 um at (100.91, 821.10) to VDD
    trunk: sns_clk branch sns_clk_main36493: met5 width 3.20 um, clearance 9.22 um at (34.50, 979.20) to sns_clk_root36486
    trunk: every trunk and port net passes

Views manifest
--------------

The manifest below was written by ``make views-manifest`` in the release build and is
copied here unchanged. Every view but the GDS came out bit for bit equal to a second
build of the same flow in another folder. The GDS differs only in the time stamps of
its structures, which the stream step writes.

.. Generated by make views-manifest (flow/views_manifest.py). Do not edit.

Hand-off views
==============

:Commit: 508c855b5850f9699db904c690a8456635e10dc4
:Results: build/lamp_detector
:Written: 2026-12-21 06:50:49 UTC
:Run: views.sha 32b7c33909fdd6405dfab43383d021d58a419d6e996777632e649f65183a2bf0, finish.sha 775dbb004986a161020bea9e65e62eab7faa13e2c4b4bcef6eabf50ac076595c

=======================  =========  ================================================================
File                     Bytes      SHA-256
=======================  =========  ================================================================
final.gds                127657904  89b11dcfbb08ef9b6468066ebd98c9526dcac0eef42d14bb03290d0c23a3adf5
lamp_detector.lef        123929     5d3536c389b6079bcffdff45d612f7d20f0a02ffe607a82042110b0919ee6407
lamp_detector_slow.lib   545911     72bfb0150d644e6a838ab2d1242c4a4fbfcadfa897fcc16881b0a1e085f253a8
lamp_detector_fast.lib   588319     c3a57d97438173cab5d40c6fbd36b6940bfe1c150167d980818d7bdfdce281b5
final.v                  7821541    01ed776f08559b380d607be20ba4dc42f8463023992d622ac8d4d84b1eb2a784
route_slow.spef          78090641   d87a67fc807a4205f51312019f1dc7c8762bafee682b990d28457f279ca4e0c3
route_typical.spef       76544231   75cbc1be367add47e718bc292e702da7d519189693d633443571337bc8c16d3c
route_fast.spef          74129557   0cf28c0e5c3d5e97a7b56ccc1d9788f94f6425fbc1d78b7b959a2b213beb798e
lamp_detector_func.sdc   99544      a8af2f26ab10bd28fefbe79a812dd43c065ef195cdea5399e456aa430b3c6d32
lamp_detector_shift.sdc  118002     ca726463110e11872b83f642056232ec58c291400feb59cf067aca71dc3ef934
=======================  =========  ================================================================

What was not checked
--------------------

* The sign-off command's notes: the SRAMs are black boxes in DRC and LVS, density was
  not checked, the router's checker skips some LEF58 enclosure rules and held the trunk
  nets to the LEF's spacing rather than their rule, paths through the SRAMs and their
  power rest on typical views and the assumed 4 mW a macro, power leaves out glitches,
  57 compare points of the RTL check rest on random runs, equivalence holds
  ``scan_en`` low and leaves out the scan outputs, shift mode was not searched for
  crossings, and the resets are timed by a maximum delay alone.
* ``make views-check`` does not read the GDS, the typical and fast SPEF, or the hold
  figures of the timing models, and does not compare the fast model with the flat
  design.
* No mirrored instance of the abstract was placed or routed.
* The trunk clearance is measured, not reserved by the flow. Its smallest value is
  0.60 um on met4, exactly the rule, between the ``sns_clk`` capture branch and a scan
  enable net. The capture register's insertion is 0.964 ns against its 1.0 ns limit.
* Most of the 1,555 hold buffers sit on the lamp set's copy into the lamp marker,
  which the sizing record describes and the flow does not reduce.
* The outcomes that the test plan lists as not tested by any run.

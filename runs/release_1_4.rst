===========
Release 1.4
===========

Release 1.4 of ``lamp_detector`` is commit b416cd0, tagged ``v1.4``. It bounds the age
of the active lamp set during a run of broken frames (Interface of lamp_detector,
section Lamp set age) as a metal-only change on the release 1.3 layout (Specification
of lamp_detector, section Release 1.4 metal-only change). Every cell of release 1.3
keeps its place, fill included. Forty spare cells take the new logic, and only mcon,
met1, via, met2, via2 and met3 are drawn again.

Release 1.4 is **not signed off** on one item. Its sign-off run ends in SIGNOFF OPEN,
because the frozen check counts each new contact's li1 pad as a change of li1, which
stands on the pending list as a fault of the command (section The masks). Every other
check passed, and the mask comparison finds li1 unchanged. The release run with
``--release``, which allows nothing open, was not run.

What changed:

* The patch in eco/ adds ``u_blob_path.u_lamp_age``, the marker's ``expired_row`` and
  the tracker's withdraw of a waiting set, with the model, the expiry case and the
  testbench's age checks. main's RTL and flow stay release 1.3's.
* The ECO stage (flow/eco.mk, flow/metal_eco.sh) maps the change onto the spare kinds,
  plans the spares before routing, routes the changed nets on met1 to met3 among the
  start's wires held fixed, and runs in rounds on router violations, antennas, the
  slew budget of spare-driven nets and the clock pins' slew at the typical corner.
* The ECO's own sign-off configuration (signoff/lamp_detector_eco.toml) with its frozen
  table and goals. ``make signoff`` builds and judges both layouts in one call.
* The spare report reads the list of used spares, ``make gds-layers`` gives the mask
  list, and ``make eco-nets-table`` the changed nets' wires and timing.

The change was reviewed before the layout was closed (Design review of lamp_detector,
section Release 1.4 metal-only change, E1 to E6).

Commands
--------

::

    git clone REPOSITORY /work/r14t && cd /work/r14t && git checkout b416cd0
    mkdir -p /var/cache/lamp_detector/r14t_build
    ln -s /var/cache/lamp_detector/r14t_build build      # empty
    make signoff

The machine had 15 cores and 47 GB. Synthesis and every session of the router ran at 8
threads (4 in the clock-slew step of the ECO rounds), the simulator at 3, and the
sign-off command chose its own parallelism. A rehearsal of CI ran beside the first
20 minutes of ``make signoff``.

========================  ===========================  ===========================  ===========
Run                       Start (UTC)                  End (UTC)                    Wall time
========================  ===========================  ===========================  ===========
make signoff              2026-12-22 15:50:50          2026-12-22 17:43:14          1 h 52 min
========================  ===========================  ===========================  ===========

``make signoff`` built the kit copies and the release 1.3 layout to its views and
manifest in its first 5 minutes (the manifest was written at 15:55:24), ran the
project's scripts and broken inputs on it, and ran the base sign-off from about 15:59
to 16:46:53. It then wrote the patched copy, synthesized the patched RTL and the
change's logic, ran the ECO stage (16:47 to 16:49:48, three rounds), built the ECO's
views (manifest at 16:51:41), ran the scripts on the ECO layout with the mask
comparison, and started the ECO's sign-off run at 16:57:27.

A second build came first. A clean clone of commit 78ebf8d, whose flow, RTL, patch and
constraints equal the release commit's, built both layouts' views in an empty build
folder (/var/cache/lamp_detector/r14b_build, ``make views views-manifest`` then ``make
eco-views``, 8 min 12 s). Its ECO views equal the release build's in every checksum,
the GDS included, and its base views equal release 1.3's manifest (section Views
manifest).

Verdicts
--------

``make signoff``::

    SIGNOFF PASS lamp_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN lamp_detector_eco (not signed off): 30 passed; open: frozen; not applicable: rebuilt, levels, faults
    0 failed

The checks of the ECO's run, without their notes::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  structure    6 of 6 items passed, 45 s
    PASS  bench        16 of 16 items passed, 79 s
    PASS  crossings    8 of 8 items passed, 140 s
    PASS  parasitics   3 of 3 items passed, 205 s
    PASS  placement    4 of 4 items passed, 205 s
    PASS  electrical   19 of 19 items passed, 206 s
    PASS  slack        42 of 42 items passed, 214 s
    PASS  corners      12 of 12 items passed, 215 s
    PASS  equiv        6 of 6 items passed, 218 s
    PASS  antenna      1 of 1 items passed, 242 s
    PASS  grid         7 of 7 items passed, 265 s
    PASS  coverage     3 of 3 items passed, 323 s
    PASS  exceptions   3 of 3 items passed, 408 s
    PASS  constrained  19 of 19 items passed, 409 s
    PASS  clocks       16 of 16 items passed, 410 s
    PASS  sdc          23 of 23 items passed, 412 s
    OPEN  frozen       10 of 11 items passed, 421 s
    PASS  macros       15 of 15 items passed, 459 s
    PASS  routing      6 of 6 items passed, 720 s
    PASS  rtl          7 of 7 items passed, 1170 s
    PASS  mutants      2 of 2 items passed, 1468 s
    PASS  lvs          12 of 12 items passed, 1673 s
    PASS  gatesim      24 of 24 items passed, 1751 s
    PASS  power        4 of 4 items passed, 2073 s
    PASS  ir           2 of 2 items passed, 2180 s
    PASS  drc          3 of 3 items passed, 2734 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s

An earlier whole run of the ECO configuration on the same layout, in the development
build, gave the same figures. Its gate-level workload run of the final netlist reached
no verdict within the checks' 20 minutes beside the other checks, and so did the base
configuration's in the first ``make signoff`` of this release (clone
/var/cache/lamp_detector/r14s, stopped after its base run). That run needs about
1,150 s of one core on this machine, where release 1.3's release run finished it well
inside the limit. Both configurations now give the checks twice the time
(``patience = 2``).

Against release 1.3
-------------------

The release 1.3 column comes from its release run and scripts (runs/release_1_3.rst),
the release 1.4 column from the ECO's sign-off run and scripts in the release build.

==========================================  ======================  ======================
Figure                                      Release 1.3             Release 1.4
==========================================  ======================  ======================
worst setup, ss (both modes)                +0.260 ns               +0.260 ns
worst setup on the changed nets, ss         --                      +2.231 ns (stage)
worst hold, ff                              +0.085 ns               +0.085 ns
worst hold on the changed nets, ff          --                      +0.180 ns (stage)
worst slew on the changed nets, ss          --                      0.891 ns, budget 0.9
clock pin slew, tt_025C_1v80                149.4 ps                149.67 ps
port skew, ss                               0.316 ns                0.316 ns
static IR drop                              0.51% (9.16 mV)         0.51% (9.16 mV)
power, tt, one workload frame               81.58 mW                81.59 mW
standard-cell area                          492,439 um2             492,440 um2
cells added, removed, resized, moved        --                      0, 0, 0, 0
nets rerouted                               --                      65 (goal at most 75)
layers drawn again                          --                      mcon, met1, via, met2,
                                                                    via2, met3 (6 masks)
spares used, free                           0, 725                  40, 685
wire length                                 2,357,850 um            2,363,312 um
SRAM input setup slack, ss                  2.028 ns                2.028 ns
coverage, lines and branches                99.69%, 98.17%          99.85%, 98.53%
mutants, all and control                    28 of 30, 20 of 20      28 of 30, 20 of 20
==========================================  ======================  ======================

Every row of the README's target table at release 1.3 holds on the ECO layout. The
worst setup and hold paths are release 1.3's, which the change does not touch. The
cell area grows by about 1 um2 only in rounding, since every spare was placed and
counted in release 1.3. The changed nets' figures are the stage's, at the slow corner
for setup and slew and the fast one for hold. Coverage and mutants are counted on the
patched RTL, whose new lines and branches the age checks cover.

The clock pins' slew
--------------------

The clock pins' slew at the typical corner was the one limit that the change could
break. In release 1.3 it stands at 149.36 ps on the leaf of ``labeler.update_fresh``
(clknet_leaf_40_core_clk_east_035325), within 0.64 ps of 150 ps. The first ECO layout
(stage of commit 2f690ac) reached 151.06 ps there. The coupling rounds of commit
0c6130f, run with the planner's fix of commit 417f6eb, reached 153.74 ps after five
rounds: two new nets ran beside the leaf's met2 on both neighbouring
tracks for about 56 um, and its capacitance in sign-off's typical parasitics rose from
34.51 to 37.20 fF. The stage had judged coupling on the router's own extraction, which
reads the same leaf at 40.46 fF in release 1.3, so its figures did not predict
sign-off's.

The stage now extracts the typical corner as the sign-off command does and times the
register clock pins. On two layouts its worst pin slew equalled sign-off's to the
hundredth of a picosecond (149.36 and 153.74 ps). A leaf within 1 ps of the limit is
kept away from the change from the first round: its met2 and met3 wires grow by 0.8 um
a side for the router, and the spare flops it clocks stay free. With that the stage
closed in three rounds at 149.67 ps, which the sign-off run confirmed. An earlier try
that grew 26 clock nets on met1 to met3 stopped, because the grown met1 at the flops'
clock pins shut in their data pins.

====================================  ==========  ============  ===============
Layout                                Leaf (fF)   Worst (ps)    Pins over
====================================  ==========  ============  ===============
release 1.3                           34.51       149.36        0
first ECO layout, 2f690ac             35.56       151.06        22
coupling rounds, round 5              37.20       153.74        22
leaf grown 0.8 um after round 5       35.06       150.25        (stage only)
leaf kept away from round 1           34.70       149.67        0
====================================  ==========  ============  ===============

The plan and the rounds
-----------------------

The plan (``make eco-plan``) places the change's 40 cells in groups g05, g06, g08,
g11, g12, g14, g16, g17, g20 and g24. The change draws 33 new nets, extends 15 and
draws 17 again (Specification of lamp_detector, section The plan). The stage's log on
the release build::

    metal eco: 731 cells and 66 nets kept, 44303 cells locked in the start
    metal eco: clock net clknet_leaf_40_core_clk_east_035325 starts at 149.36 ps, its wires grow by 800 nm
    metal eco: round 1
    eco plan: spare_g20_buf0 buffers expired_row for 2 loads (net, 414 um)
    eco plan: spare_g12_buf0 buffers ready_next for 1 loads (branch, 345 um)
    eco plan: spare_g08_buf1 buffers _23_ for 1 loads (net, 327 um)
    eco plan: spare_g20_buf1 buffers _02_ for 2 loads (net, 314 um)
    eco plan: spare_g06_buf1 buffers _17_ for 1 loads (net, 312 um)
    metal eco: 31 new nets, 17 drawn again, 15 extended
    metal eco: 63 nets routed, 0 violations left by the router, near 0 used spares:
    eco splice: 58 nets spliced into build/lamp_detector_eco/eco.def
    metal eco: antenna on eco_01
    metal eco: antenna on eco_eco_buffered_3
    metal eco: antenna on eco_eco_buffered_5
    metal eco: 3 antenna violations
    metal eco: no shorts
    metal eco: round 2
    metal eco: 31 new nets, 17 drawn again, 15 extended
    metal eco: 63 nets routed, 0 violations left by the router, near 0 used spares:
    eco splice: 58 nets spliced into build/lamp_detector_eco/eco.def
    metal eco: 0 antenna violations
    metal eco: no shorts
    metal eco: changed nets 63, worst setup 2.276 ns, worst hold 0.179 ns, worst slew 1.045 ns
    metal eco: design worst setup 1.122 ns, worst hold 0.084 ns
    metal eco: spare_g05_rflop0__q reaches 1.045 ns of slew, over the 0.9 ns budget
    metal eco: spare_g06_flop0__q reaches 0.966 ns of slew, over the 0.9 ns budget
    metal eco: slew over on spare_g05_rflop0__q
    metal eco: slew over on spare_g06_flop0__q
    metal eco: round 3
    eco plan: spare_g05_buf0 buffers \u_lamp_age.set_expired for 3 loads (slew after extraction)
    eco plan: spare_g06_buf0 buffers \u_lamp_age.fresh_tracking_q for 1 loads (slew after extraction)
    metal eco: 33 new nets, 17 drawn again, 15 extended
    metal eco: 65 nets routed, 0 violations left by the router, near 0 used spares:
    eco splice: 60 nets spliced into build/lamp_detector_eco/eco.def
    metal eco: 0 antenna violations
    metal eco: no shorts
    metal eco: changed nets 65, worst setup 2.231 ns, worst hold 0.180 ns, worst slew 0.891 ns
    metal eco: design worst setup 1.122 ns, worst hold 0.084 ns
    metal eco: worst clock pin slew at the typical corner 149.67 ps on clknet_leaf_40_core_clk_east_035325 (start 149.36 ps)
    metal eco: 0 clock nets over the 149.8 ps budget

Round 1 left three antennas, which run on met1 and met2 in round 2. Round 2 left two
spare flops' nets over the 0.9 ns budget, which take spare buffers in round 3.

The changed nets
----------------

The table (``make eco-nets-table``) gives each changed net's routed wire in um in
release 1.3 and in the ECO layout, the part of release 1.3's wire that the ECO keeps
segment for segment, and the stage's worst setup and slew at the slow corner and hold
at the fast one over its loads. An extended net keeps most of its wire. The router
went on from it and drew a few segments again, such as 23 of the core reset net
net35291's 570 um and 34 of the frame-open net's 337 um (review finding E5). No
changed net has met4 or met5 wire in either layout. The high tie nets of the five
groups whose reset flop is used keep their tie output alone.

.. Generated by flow/eco_nets_table.py from the start and ECO DEFs and the stage's finish log.

========================================  ========  ============  ============  ==========  ==========  =====  =====  ========  =======  =======
Net                                       Kind      Start met1-3  Start met4-5  ECO met1-3  ECO met4-5  Kept   Loads  Setup ss  Hold ff  Slew ss
========================================  ========  ============  ============  ==========  ==========  =====  =====  ========  =======  =======
_02683_                                   extended  472.8         0.0           499.2       0.0         461.3  39     2.544     0.947    0.588
_02737_                                   extended  115.5         0.0           156.1       0.0         102.2  3      5.251     0.709    0.647
net34804                                  extended  482.0         0.0           718.5       0.0         445.2  32     7.490     0.723    0.683
net35264                                  extended  449.5         0.0           461.9       0.0         437.8  53     8.647     0.589    0.474
net35272                                  extended  597.2         0.0           598.7       0.0         587.5  64     9.510     0.583    0.545
net35291                                  extended  569.9         0.0           646.8       0.0         546.7  55     5.251     0.612    0.536
net36403                                  extended  2.2           0.0           84.7        0.0         2.2    2      8.877     0.222    0.177
spare_g05_rflop0__q                       extended  24.8          0.0           35.3        0.0         24.8   2      7.436     0.220    0.174
spare_g06_flop0__q                        extended  14.9          0.0           25.7        0.0         14.9   2      8.745     0.220    0.167
spare_g06_rflop0__q                       extended  26.7          0.0           49.0        0.0         3.2    3      8.408     0.232    0.253
spare_g14_rflop0__q                       extended  29.4          0.0           125.3       0.0         29.4   4      8.689     0.294    0.470
spare_g20_flop0__q                        extended  4.6           0.0           23.9        0.0         0.2    2      9.541     0.207    0.154
spare_g20_rflop0__q                       extended  10.4          0.0           27.0        0.0         3.2    3      8.323     0.180    0.191
spare_g24_rflop0__q                       extended  8.6           0.0           117.9       0.0         1.7    3      8.498     0.282    0.433
u_pixel_path.u_stream_control.frame_open  extended  336.7         0.0           623.8       0.0         302.2  20     3.352     0.378    0.709
eco_01                                    new       0.0           0.0           307.9       0.0         0.0    2      2.544     1.274    0.755
eco_02                                    new       0.0           0.0           17.0        0.0         0.0    1      2.544     0.375    0.259
eco_03                                    new       0.0           0.0           30.5        0.0         0.0    2      5.251     0.515    0.264
eco_04                                    new       0.0           0.0           10.1        0.0         0.0    1      6.006     0.543    0.104
eco_05                                    new       0.0           0.0           106.8       0.0         0.0    1      2.231     0.685    0.882
eco_06                                    new       0.0           0.0           12.7        0.0         0.0    1      2.435     0.544    0.111
eco_07                                    new       0.0           0.0           93.5        0.0         0.0    2      8.405     0.643    0.364
eco_08                                    new       0.0           0.0           14.6        0.0         0.0    2      9.434     0.353    0.126
eco_09                                    new       0.0           0.0           12.0        0.0         0.0    1      8.214     0.794    0.197
eco_10                                    new       0.0           0.0           10.7        0.0         0.0    1      8.214     0.794    0.095
eco_11                                    new       0.0           0.0           85.6        0.0         0.0    1      8.214     0.669    0.813
eco_12                                    new       0.0           0.0           32.7        0.0         0.0    1      4.585     0.422    0.377
eco_13                                    new       0.0           0.0           93.6        0.0         0.0    2      5.251     0.497    0.749
eco_14                                    new       0.0           0.0           19.4        0.0         0.0    2      4.585     0.422    0.293
eco_15                                    new       0.0           0.0           91.5        0.0         0.0    1      5.808     0.583    0.614
eco_16                                    new       0.0           0.0           109.5       0.0         0.0    1      5.262     0.583    0.651
eco_17                                    new       0.0           0.0           9.7         0.0         0.0    2      4.585     0.543    0.143
eco_18                                    new       0.0           0.0           5.9         0.0         0.0    1      5.588     0.438    0.141
eco_19                                    new       0.0           0.0           85.2        0.0         0.0    1      4.761     0.375    0.353
eco_20                                    new       0.0           0.0           20.4        0.0         0.0    1      8.214     0.669    0.323
eco_21                                    new       0.0           0.0           244.5       0.0         0.0    1      8.214     0.669    0.698
eco_22                                    new       0.0           0.0           14.7        0.0         0.0    1      4.585     0.353    0.240
eco_23                                    new       0.0           0.0           3.9         0.0         0.0    1      7.490     0.771    0.161
eco_24                                    new       0.0           0.0           76.3        0.0         0.0    1      7.490     0.643    0.686
eco_eco_buffered_1                        new       0.0           0.0           444.5       0.0         0.0    2      9.541     0.509    0.677
eco_eco_buffered_2                        new       0.0           0.0           371.4       0.0         0.0    1      2.231     1.061    0.652
eco_eco_buffered_3                        new       0.0           0.0           365.8       0.0         0.0    1      7.490     0.771    0.547
eco_eco_buffered_4                        new       0.0           0.0           300.6       0.0         0.0    2      2.544     0.375    0.474
eco_eco_buffered_5                        new       0.0           0.0           315.0       0.0         0.0    1      4.585     0.543    0.495
eco_eco_slew_buffered_1                   new       0.0           0.0           299.1       0.0         0.0    3      7.436     0.599    0.603
eco_eco_slew_buffered_2                   new       0.0           0.0           309.2       0.0         0.0    1      8.745     0.762    0.465
eco_lamp_next                             new       0.0           0.0           92.2        0.0         0.0    1      2.435     0.509    0.648
eco_ready_kept                            new       0.0           0.0           336.5       0.0         0.0    1      2.231     0.685    0.891
_22888_                                   redrawn   8.7           0.0           54.2        0.0         0.0    1      2.231     1.061    0.748
net36535                                  redrawn   2.5           0.0           87.4        0.0         0.0    1      2.435     0.544    0.406
spare_g05_high                            redrawn   3.2           0.0           0.0         0.0         0.0    0      none      none     none
spare_g05_low                             redrawn   52.3          0.0           50.0        0.0         34.7   46     none      none     0.003
spare_g06_high                            redrawn   14.6          0.0           0.0         0.0         0.0    0      none      none     none
spare_g06_low                             redrawn   53.6          0.0           40.2        0.0         6.4    22     none      none     0.001
spare_g08_low                             redrawn   51.7          0.0           49.9        0.0         36.3   45     none      none     0.003
spare_g11_low                             redrawn   52.2          0.0           50.3        0.0         35.1   45     none      none     0.003
spare_g12_low                             redrawn   51.8          0.0           52.4        0.0         48.7   47     none      none     0.003
spare_g14_high                            redrawn   13.8          0.0           0.0         0.0         0.0    0      none      none     none
spare_g14_low                             redrawn   55.7          0.0           50.7        0.0         35.6   44     none      none     0.004
spare_g16_low                             redrawn   53.8          0.0           59.3        0.0         42.2   47     none      none     0.004
spare_g17_low                             redrawn   52.8          0.0           61.7        0.0         24.9   41     none      none     0.004
spare_g20_high                            redrawn   12.4          0.0           0.0         0.0         0.0    0      none      none     none
spare_g20_low                             redrawn   52.9          0.0           49.1        0.0         13.3   30     none      none     0.004
spare_g24_high                            redrawn   3.7           0.0           0.0         0.0         0.0    0      none      none     none
spare_g24_low                             redrawn   52.1          0.0           48.9        0.0         48.9   47     none      none     0.003
========================================  ========  ============  ============  ==========  ==========  =====  =====  ========  =======  =======

The masks
---------

``make gds-layers`` on the release build against the release 1.3 GDS::

    gds layers: build/lamp_detector/final.gds, top lamp_detector, 705 cells
    gds layers: build/lamp_detector_eco/final.gds, top lamp_detector, 705 cells
    gds layers: 122 instances of the top in build/lamp_detector/final.gds have no match in the other GDS
    gds layers: 452 instances of the top in build/lamp_detector_eco/final.gds have no match in the other GDS
    gds layers: the top's own shapes differ on 68/20 69/20 70/20
    gds layers: 1 places compared flat, 281384.365 um2
    gds layers: mcon (67/44) differs, 186 polygons, 3.327 um2
    gds layers: met1 (68/20+68/16) differs, 379 polygons, 138.057 um2
    gds layers: via (68/44) differs, 239 polygons, 5.296 um2
    gds layers: met2 (69/20+69/16) differs, 203 polygons, 440.241 um2
    gds layers: via2 (69/44) differs, 149 polygons, 5.960 um2
    gds layers: met3 (70/20+70/16) differs, 71 polygons, 568.335 um2
    gds layers: mask list: mcon met1 via met2 via2 met3

li1, via3, met4, via4 and met5 are unchanged, so the trunks and the power grid are
release 1.3's. The frozen check of the sign-off command counts 55 new contacts on
li1, one for each pin that the change reaches, since a contact carries an li1 pad. Each
pad lies inside the li1 of the pin it lands on, which leaves the li1 mask as it is,
and the merged comparison above finds no li1 difference. The item stands on the
pending list with a reason that starts with 'tool:'. It was tried again on this
layout with the same result.

The spares
----------

``make spare-report`` on the ECO layout with its list of used spares::

    spares: group g06 at (2039.4, 665.0) to (2077.1, 667.8): 1 flop, 1 rflop, 5 nand2, 5 nor2, 4 o21ai, 2 a22oi, 4 inv, 2 buf, 1 tie
    spares: group g20 at (1905.1, 820.1) to (1942.3, 822.8): 1 flop, 1 rflop, 5 nand2, 5 nor2, 4 o21ai, 2 a22oi, 4 inv, 2 buf, 1 tie
    spares: 725 cells in 29 groups, 4608.2 um2
    spares: blob_table, a whole change within 140 um at 4 of 355 register places (10 um squares), 0 of them on the free spares
    spares: descriptor_output, a whole change within 140 um at 123 of 321 register places (10 um squares), 0 of them on the free spares
    spares: frame_resolver, a whole change within 140 um at 27 of 307 register places (10 um squares), 0 of them on the free spares
    spares: frame_summary, a whole change within 140 um at 66 of 104 register places (10 um squares), 0 of them on the free spares
    spares: labeler, a whole change within 140 um at 70 of 940 register places (10 um squares), 0 of them on the free spares
    spares: tracker, a whole change within 140 um at 97 of 2115 register places (10 um squares), 7 of them on the free spares
    spares: 40 used, 656 free
    spares: no longer a whole change within 140 um on the free spares: blob_table, descriptor_output, frame_resolver, frame_summary, labeler
    spares: build/lamp_detector_eco/final.odb holds the spare plan, each unit within reach of release 1.2's change

Each used spare is connected and in place, the free ones are tied and unloaded, and
the chains keep their lengths. The used spares stand in ten of the 29
groups. On the free spares, the blob table, the descriptor output, the frame resolver,
the frame summary and the labeler no longer hold a whole change of release 1.2's size
within 140 um of any register. The tracker keeps one at 7 of its 97 register places,
the lamp marker at 13 of 89 and the stream control at 49 of 53. The other units keep
every place they had. A later change in the five units takes legs beyond the reach
and spare buffers on them, or a base-layer respin.

The cause of release 1.3's SRAM setup drop
------------------------------------------

Release 1.3's setup slack at the B2 tracker memory's ``addr1[3]`` fell from 2.468 to
2.028 ns against release 1.2, and its cause had not been traced. It is the spare cells.
Release 1.3 places them on free sites after global placement. A scratch build of
release 1.3 without them gave 2.426 ns (placement seed 1) and 2.491 ns (seed 2),
against 2.028 and 2.213 ns with them. Global placement put the registers in the same
places both ways, and the tracker's logic is faster than release 1.2's before layout
(7.163 against 7.704 ns on that cone), so the spares act through legalization, repair
and the clock tree. In the release layout the loss has two parts:

=========================================  ===========  ===========  ========
addr1[3] of B2, ss, ns                     Release 1.2  Release 1.3  Change
=========================================  ===========  ===========  ========
launch clock latency                       3.804        4.114        +0.310
data path                                  10.410       10.699       +0.289
repair buffers and inverters on the path   3, 1.027     12, 3.925
capture clock latency at clk1              3.632        3.722        +0.090
clock reconvergence pessimism              0.220        0.290        +0.070
macro setup time                           0.103        0.103        0
slack                                      2.468        2.028        -0.440
=========================================  ===========  ===========  ========

The tracker's clock gate hangs on a shared ``clkbuf_16`` node with a 0.222 ns slew in
release 1.3, where release 1.2 gave it a leaf of its own, and its registers launch
0.31 ns later. The path's cone spreads about 190 um further from B2 and carries nine
more repair cells. The macro's setup time is the same for every slew. Which of
legalization, repair and the tree gives most of the loss was not isolated, and two
seeds a case leave the spares' share between 0.28 and 0.40 ns. The constraints and the
macro's place are the same in both releases.

The layout
----------

.. image:: ../doc/images/eco_region.png
   :width: 600
   :alt: the changed region, with the used spares and the changed nets highlighted

The picture (``make doc/images/eco_region.png``) shows the region of the used spares
in the ECO's final DEF, with every other net's wires left out, the used spares in one
highlight colour and the changed nets in another.

Project scripts
---------------

Every script of ``make signoff`` passed on both layouts in the release build, and each
broken input failed as expected. On the ECO layout the scripts ran with its list of
used spares, beside ``spare-report-broken-used`` and the mask comparison with its
broken copy. The broken inputs that patch the RTL or the constraints ran on the base
layout alone, since their checkers are the same. Some lines of the scripts on the ECO
layout::

    check: chain lengths 1017 to 1420, shift of 1420 cycles
    check: build/lamp_detector_eco/final.def meets the floorplan and scan targets
    clock: slow sns_clk capture register insertion 0.960 / 0.982 ns (min / max of 102 flops)
    clock: fast lamp set copy, 1312 flop pairs, unshared clock path at most 0.424 ns (u_blob_path.u_tracker.lamp_set_boxes\[1277\]$_DFF_P_ to u_pixel_path.u_lamp_marker.boxes\[31\]\[37\]$_DFF_P_, apart from clkbuf_leaf_21_core_clk_east_035325), launch and capture apart by at most 0.028 ns
    trunk: every trunk and port net passes
    sram slew: slow    worst 0.132 ns at u_blob_path.u_labeler.u_a3.u_macro/din0[3], driver sky130_fd_sc_hd__buf_2 at 8.0 um
    sram slew: slow    setup worst slack 2.028 ns at u_blob_path.u_tracker.u_b2.u_macro/addr1[3]
    sdc: every figure of the plan holds in func
    scan shift PASSED: 8 chains
    xcheck PASSED: no unknown control output after reset
    latency: worst 9 cycles over 30219 pairs
    label: 86688 pixels decided in 1040 back-to-back runs, 38080 foreground, 1508 merges, 65 frames
    gate-assertions: +test=case,+case=broken,+age=expiry,+cases=build/lamp_detector_eco/source/tests/cases passes
    views: slow model clock-to-output at pix_* 6.345 ns (pix_line_end), flat routed design without derates 6.340 ns (pix_line_end), difference +0.005 ns; with the derates 6.917 ns
    views: netlist 120 output ports, each the only load of its net
    spares: 40 used, 656 free
    gds layers: mask list: mcon met1 via met2 via2 met3
    spare-report-broken-used: each faulty spare fails as expected
    gds layers: FAIL met4 (71/20+71/16) differs, 2 polygons, 0.937 um2

Views manifest
--------------

The manifest of the ECO's views, written by ``make views-manifest`` in the release
build and copied here unchanged. The second build (section Commands) and the
development build wrote ECO views equal to these in every checksum, the GDS included.
The base views of the release build equal release 1.3's manifest (runs/release_1_3.rst,
section Views manifest) in every checksum. The ECO's LEF differs from release 1.3's only
in the order of its pin blocks (Integration notes for lamp_detector, section Release
1.4).

.. Generated by make views-manifest (flow/views_manifest.py). Do not edit.

Hand-off views of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

:Commit: b416cd041cdf2fc71f2d19136d799b5370a17194
:Results: build/lamp_detector_eco
:Written: 2026-12-22 16:51:41 UTC
:Run: views.sha 8f9a371b9833b392410bb62aad79f81a4cf93cefdf8606a10754c81a4ff47e40, finish.sha f2e1b2d7873ae034c01a5724b443cbed9a5755a9a88466d4c530466cb5f55990

=======================  =========  ================================================================
File                     Bytes      SHA-256
=======================  =========  ================================================================
final.gds                126551930  ff0a1ccdb296eace3030bd908079970aba67f5b00f7374ddf1a53cb1629ee52e
lamp_detector.lef        110195     e69d8ae66831c45a614fc5cbe3377fba1aace8f9b29f04bb25844354fc15b02f
lamp_detector_slow.lib   559174     d1de0e978e476f764869407f68b8fa1aea7cdd96b7c3b75a6261c1c420789b57
lamp_detector_fast.lib   605149     4e8bbbc590f4faa61efc739590acda00d88a985c414da13af48cfbe742b793c1
final.v                  7677592    e48e5eeb6e953d5669bff9e5bdc7586b56fd4885a414a56e52dcc37d70241f1a
route_slow.spef          76234930   9cde7d74a46fd2e8f1cf4ca31a7eddbb19c7230e985b5cc652d72ace485cb5cc
route_typical.spef       74730774   c6b2addda2c885783b2dff779e4332c815c6983765c12be16165c9461503cf34
route_fast.spef          72406969   ce1023f84465e0e3b1ec3e3879680a2639cc11bef7577720fc31d1fff1ce4b87
lamp_detector_func.sdc   98498      f288889c44719f2fa140c848d100299256e418895b1432a706a57f8540c0bae8
lamp_detector_shift.sdc  116328     258acc6bcee097a05b867c4aa6c99677b5b34e50522774fa562b8df2d75793bd
=======================  =========  ================================================================

What was not checked
--------------------

* The release run (``signoff run signoff/lamp_detector_eco.toml --release``) was not
  run. It allows nothing open, so the frozen li1 item would stop it.
* The frozen li1 item rests on the mask comparison, not on the sign-off command.
* The sign-off command's notes as for release 1.3 (runs/release_1_3.rst, section What
  was not checked): the SRAMs are black boxes in DRC and LVS, density was not checked,
  paths through the SRAMs rest on typical views, equivalence holds ``scan_en`` low and
  leaves out the scan outputs, and 63 compare points of the RTL check rest on random
  runs.
* The changed nets' figures in the table are the stage's timing, not the sign-off
  command's, which judges every path of the layout and reports only the worst.
* The two surviving mutants are release 1.3's. No mutant of the new logic survives.
* The model follows a frame that starts during tracking only behind four broken
  frames, and the withdraw at a cut frame after a run is tested in the model only.
* The testbench's twelve runs took 53 s in the bench check, over the 40 s guide.
* The spare report's reach rests on the flow's wire estimate.

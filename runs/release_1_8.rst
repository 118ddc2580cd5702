===========
Release 1.8
===========

Release 1.8 of ``lamp_detector`` is commit de244f8, tagged ``v1.8``. It respins the
layout of release 1.7 with the same RTL, floorplan, pins and power grid, and a changed
clock tree stage. Release 1.7's layout held 22 clock pins over the constraints' 0.5 ns
clock-path slew limit at the slow corner, in both modes, a miss that the sign-off
command's slew check does not report (issue items
``lamp_detector:electrical:slew/func/ss_100C_1v60`` and ``.../shift/ss_100C_1v60``).
The clock report now checks every clock pin against that limit, and the tree stage
keeps the clock network under it (Specification of lamp_detector, section Clock
structure). The tracking case of the testbench gained six frames that catch a tracker
writing code 1 instead of 0 into a missed frame's history entry (Test plan of
lamp_detector, section Coverage and mutants).

Release 1.8 is **signed off**: on a clean clone with an empty build folder ``make
signoff`` passed in one call, every project script and its broken input and the
sign-off run in SIGNOFF PASS, and the release run with ``--release`` on the same build
passed too.

Commands
--------

::

    git clone REPOSITORY /work/r18c && cd /work/r18c && git checkout de244f8
    mkdir -p /var/cache/lamp_detector/r18c_build
    ln -s /var/cache/lamp_detector/r18c_build build      # empty
    make signoff
    signoff run signoff/lamp_detector.toml --release --out build/signoff/release

The machine had 15 cores and 47 GB. Synthesis and every session of the router ran at 8
threads, the simulator at 3, and the sign-off command chose its own parallelism.

========================  ===========================  ===========================  ===========
Run                       Start (UTC)                  End (UTC)                    Wall time
========================  ===========================  ===========================  ===========
make signoff              2026-12-24 20:02:46          2026-12-24 20:57:11          54 min 25 s
signoff run --release     2026-12-24 20:57:11          2026-12-24 21:36:36          39 min 25 s
========================  ===========================  ===========================  ===========

``make signoff`` built the layout and views in its first 6 min 24 s (the manifest was
written at 20:09:10), then ran the project's 29 scripts and broken inputs and the whole
sign-off run. The CI rehearsal shared the machine for the call's first quarter hour.
The release run judged the same build folder again.

A rehearsal of CI on the release commit (``.ci/run`` on a clean clone with an empty home
folder, 20:02:49 to 20:17:23 UTC, beside ``make signoff``) passed its 22 steps in
14 min 34 s.

The development build (/var/cache/lamp_detector/main_build, at commit d3d6182, whose
RTL, flow and constraints equal the release commit's) wrote views equal to the release
build's in every checksum, the GDS included. Its whole sign-off run (19:14 to 20:01
UTC) gave SIGNOFF PASS with 29 passed and wrote runs/signoff.csv with ``--record``,
which the release commit holds.

Verdicts
--------

``make signoff``::

    SIGNOFF PASS lamp_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults
    0 failed

The release run, without its notes::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    6 of 6 items passed, 48 s
    PASS  equiv        6 of 6 items passed, 107 s
    PASS  bench        16 of 16 items passed, 118 s
    PASS  crossings    9 of 9 items passed, 148 s
    PASS  parasitics   3 of 3 items passed, 220 s
    PASS  electrical   19 of 19 items passed, 222 s
    PASS  corners      12 of 12 items passed, 227 s
    PASS  slack        42 of 42 items passed, 229 s
    PASS  grid         7 of 7 items passed, 243 s
    PASS  coverage     3 of 3 items passed, 248 s
    PASS  placement    4 of 4 items passed, 251 s
    PASS  antenna      1 of 1 items passed, 267 s
    PASS  constrained  19 of 19 items passed, 396 s
    PASS  exceptions   3 of 3 items passed, 396 s
    PASS  clocks       16 of 16 items passed, 397 s
    PASS  sdc          23 of 23 items passed, 398 s
    PASS  routing      6 of 6 items passed, 629 s
    PASS  macros       15 of 15 items passed, 961 s
    PASS  mutants      2 of 2 items passed, 1114 s
    PASS  rtl          7 of 7 items passed, 1168 s
    PASS  gatesim      24 of 24 items passed, 1295 s
    PASS  lvs          12 of 12 items passed, 1321 s
    PASS  power        4 of 4 items passed, 1359 s
    PASS  ir           2 of 2 items passed, 1451 s
    PASS  drc          3 of 3 items passed, 2354 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lamp_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults

The clock path slew
-------------------

The clock report (``make clock-report``) now reads the timer's slew check of every
limited pin at one corner, with that corner's routed parasitics, and judges every pin of
the clock network, from the clock ports through buffers, inverters and gates to the
register, gate and SRAM clock pins: each must be checked, held to at most 0.5 ns, and
under it. On release 1.7's layout, rebuilt from commit 0a2c3ec in
/var/cache/lamp_detector/r17x_build to the routed database (its views' checksums equal
release 1.7's manifest), the check fails at the slow corner on the issue's 22 pins::

    clock: slow clock path slew at most 0.5709 ns (clkbuf_leaf_1_u_pixel_path_u_lamp_marker_u_box_gate_u_cell_copy8_clock/A)
        over 12535 clock pins, 22 over the 0.50 ns limit
    clock: FAIL clock path slew 0.5706 ns at u_pixel_path.u_lamp_marker.u_box_gate.u_cell_copy8/GCLK over 0.50 ns at the slow corner
    clock: FAIL clock path slew 0.5110 ns at clkbuf_leaf_0__00448_/A over 0.50 ns at the slow corner

Seven pins are the lamp box gate's copy 8 and the six leaf buffers that it drove
itself, and fifteen the FIFO entries' clock inverter and its fourteen leaves. The
flow's parasitics read 0.571 ns where the issue gives 0.5466 ns. At the fast corner
every pin passes (0.257 ns). ``make clock-report-broken-slew`` makes one ``core_clk``
leaf buffer a ``clkbuf_1`` in a copy of the database, and the report fails on that
leaf's eleven register clock pins (0.605 ns) and on nothing else.

Three layouts led to the release, each judged by the sign-off command's size, slack,
clocks and electrical checks (runs/runs.rst):

* Bounds at 0.3 ns (commit 3b838aa): ten gates took a buffer and sixteen tree nets were
  split. Clock path slew 0.410 ns at the slow corner, setup +0.803 ns, hold +0.091 ns,
  but the whole sign-off run of that layout missed the cell area goal at 495,090 um2:
  259 more hold buffers than release 1.7 (813 against 554), 3,278 um2 more in the
  synthesized logic and 406 um2 in port buffers.
* Bounds at 0.37 ns and 0.34 ns with the final sizing pass: two gates and the FIFO
  entries' inverter took a buffer, five nets were split and three tree cells sized up,
  among them an SRAM clock pin's ``clkbuf_4`` leaf 556 um away (0.47 ns in a trial
  without the sizing pass). The electrical check failed on one data net, an
  ``a221oi_1`` driving 66 um at 1.005 ns at ss.
* The same with the route stage's repair keeping 15% of the slew limit in hand
  (commit d3d6182): every check passed, and the whole sign-off run of the development
  build passed too. This is the release layout.

In the release layout the worst clock pin reaches 0.4315 ns at the slow corner with the
flow's parasitics (``clkbuf_leaf_1__00403_/A``, a FIFO entry's tree) and 0.4405 ns with
the slow parasitics of the sign-off run's own extraction, read into the same report.
At the fast corner it is 0.2045 ns.

The missed-frame history code
-----------------------------

The issue's one-line fault (``rtl/tracker.sv``, the next state of the track: code 1
instead of 0 shifted into a missed frame's history entry) passed every run because each
lamp of the testbench that misses frames differs from its other codes by far more than
the alternation step. The tracking case now ends with six 64 x 80 frames at step 700
and count 2, with a lamp of code 700 in the first, third and fifth; only a difference
to 0 reaches the step. In a copy of the RTL with the fault the tracking run fails with
12 errors (the simulator, seed 1, ``+stall=1``)::

    ERROR at 4247219.0 ns, core cycle 318526: summary of frame 15, after 0 of its 0 blob
        descriptors: expected summary 8007800000800000 (... lamps 1 ...), seen summary
        8007800000000000 (... lamps 0 ...)
    ERROR at 4363158.1 ns, core cycle 327221: pair 122004 (frame 16 line 68 pair 20):
        expected ... lamp 11 ..., seen ... lamp 00 ...

The faulty copy passes the same run on the case files of commit a0fb43b, and the
unchanged RTL passes the new one. The case's own check fails on the same fault in a
copy of the model ("returning lamp flags [False, False, False]"). The RTL is unchanged.

Against release 1.7
-------------------

=====================================  ======================  ======================
Figure                                 Release 1.7             Release 1.8
=====================================  ======================  ======================
setup, ss (worst; logic paths)         +0.349 ns; +0.65 ns     +0.653 ns; +1.145 ns
hold, ff                               +0.091 ns               +0.088 ns
port skew, ss                          0.126 ns                0.228 ns
clock path slew, every pin, ss         0.571 ns (flow's RC)    0.432 ns (flow's RC)
clock pin slew, tt                     129.5 ps                134.4 ps
capture register insertion, ss         0.980 ns                0.980 ns
lamp set copy's unshared path, ff      0.429 ns                0.432 ns
lamp set copy's launch to capture, ff  0.029 ns                0.013 ns
SRAM input slew, ss                    0.134 ns                0.129 ns
power, tt, workload frame              81.43 mW                81.42 mW
standard-cell area                     488,029 um2             494,046 um2
hold buffers (cell census)             554                     704
ports buffered by the ECO stage        4                       51
spares                                 725 cells, 4,608 um2    725 cells, 4,608 um2
synthesized cells                      33,364                  33,364
static IR drop                         0.51%                   0.51%
coverage, lines and branches           99.85%, 98.56%          99.85%, 98.56%
mutants                                28 of 30, 20 of 20      28 of 30, 20 of 20
scan shift                             1,423 cycles            1,423 cycles
pixel outputs' clock-to-output, slow   6.411 ns                6.413 ns
slow model's ``sns_clk`` min. period   19.427 ns               18.183 ns
bench, the twelve runs                 59 s                    55 s
=====================================  ======================  ======================

The release 1.7 register-to-register figure came from a query of its development
build; the release 1.8 figure is the third worst setup endpoint in the sign-off run's
list. Every figure passes its limit. Those that moved the wrong way, and why:

* Port skew (0.126 to 0.228 ns, limit 0.5 ns) and clock pin slew at tt (+4.9 ps, limit
  150 ps): the new clock tree, whose gated branches have new stages and three sized
  cells. Not traced further.
* Cell area (+6,017 um2, goal 495,000 um2, 954 um2 left): in the cell census, 150 more
  hold buffers (+581 um2) behind the changed branches, 47 more ports buffered by the ECO
  stage (port buffers +331 um2), 2,213 um2 more in the synthesized logic from the
  repair's sizing, and the rest in slew buffers, the clock tree and antenna cells. The
  first layout of the new stage missed the goal; the bounds were raised to buffer and
  split only the nets that were slow when routed.
* Hold (-3 ps) and the lamp set copy's unshared path (+3 ps): the new tree.

The tracking case's six new frames add 7,779 beats to its 58,245. The twelve runs took
55 s in the release run's bench check, 70 s in the development run's and 73 s in the CI
rehearsal's, the last two beside other work on the machine.

Views manifest
--------------

The manifest of the views, written by ``make views-manifest`` in the release build and
copied here unchanged. The LEF's pins have release 1.7's shapes and layers, and their
antenna figures differ on 125 of the 240 pins (Integration notes for lamp_detector,
section Compatibility with release 1.7).

Hand-off views of release 1.8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

:Commit: de244f843744bdd26bd44d407deb946d51e0b93a
:Results: build/lamp_detector
:Written: 2026-12-24 20:09:10 UTC
:Run: views.sha 711cef2e2e6136b24e520c16b6fd23d690feebe4bc3c06d389097f10e22d4600, finish.sha 732fa54ad15ac0bb2f95556424cca8756ce6a7b773ab5ead145085dc2370e4c6

=======================  =========  ================================================================
File                     Bytes      SHA-256
=======================  =========  ================================================================
final.gds                127191162  e67b3346869759f7572d2f3c3d2c6d5a515c729ee9916a126440b7b641615acf
lamp_detector.lef        105999     2a1cbd13be1f37ac79a03cfb2bf25c3eb997fcbbef3fe0ee63fbd4895e3ea45b
lamp_detector_slow.lib   562824     4356c93b4da9198c449af2e7c90fa0f48ff549f5706788aceb3d7d63d00e09a5
lamp_detector_fast.lib   619491     b3f73f3c0af0b5746f027fe5296138e42b0b9270fb335c370c31db3abc12c343
final.v                  7775970    c4eab6db9eca77a377d51936a3af6775260931a646e5d1ff3ab0f6e45c7792aa
route_slow.spef          75476821   dd3d9b08122be88ca6182b98b55ae1e3933c207b4acd2afe8314003d1108d134
route_typical.spef       73932551   7201622ffbea0fdf9fa5106fe031c685d039dbe87747aa9725dc983c1a3200b5
route_fast.spef          71524607   e3692a1d39c2225735120f4d3f08a6bb78fe4779bf30e60a32053653e06ba435
lamp_detector_func.sdc   100276     56a0e7c63a783c482d1f52d5861993eec58e7f94c13e6fd6c1686fd64d52ce8f
lamp_detector_shift.sdc  118134     83bbbf83ffc74bf9fafa1a51bed8938f507c6aaa3e61cdbbf368195bdd6f30ae
=======================  =========  ================================================================

What was not checked
--------------------

* The sign-off command's slew check does not report the clock pins that release 1.7's
  layout held over the constraints' 0.5 ns clock-path limit. Its figures for this
  layout were not read to see whether it holds clock pins to that limit at all; the
  clock report stands in.
* The clock report judges the slow and the fast corner, not the typical one, where the
  sign-off command's 150 ps check at the register clock pins applies.
* The clock pin slews of release 1.7 were read with the flow's parasitics, not with the
  sign-off run's; the issue's 0.5466 ns is the sign-off command's figure.
* Everything listed as not checked in runs/release_1_7.rst still stands: the frame that
  opens within three ``core_clk`` periods after ``sns_rst_n`` falls, the configuration
  write between a dropped frame-start beat and the first accepted beat, the 2.5 to 4
  cycle figure, the random 46 x 12 frame of release 1.5's issue, and the SRAMs' black
  boxes and typical views.

===========
Release 1.7
===========

Release 1.7 of ``lamp_detector`` is commit 0a2c3ec, tagged ``v1.7``. It respins the base
layers of release 1.6 with one mend of the RTL. Release 1.6 kept the FIFO writer's
frame-start flag across a sensor reset, and a beat sampled in the reset set that flag
and loaded the active configuration set. After the release, the first frame start
was then dropped as on a full FIFO until the synchronized read pointer had passed the
earlier entry, so a frame that the sensor sent whole after the reset lost its first
beats and was broken. The flag now falls while the FIFO's write side is in reset, and
a beat sampled in the reset writes no frame start, so it neither sets the flag nor
loads the set (Specification of lamp_detector, sections Input FIFO and Clocks and
resets).

The layout is built anew from synthesis with release 1.6's floorplan, pins and power
grid and a spare set of the same size. The constraints now give the flow the port
budgets' reference that sign-off takes (section Port budgets in the flow). Release 1.7
is **signed off**. On a clean clone with an empty build folder ``make signoff`` passed
in one call, every project script and its broken input and the sign-off run in
SIGNOFF PASS, and the release run with ``--release`` on the same build passed too.

Commands
--------

::

    git clone REPOSITORY /work/r17c && cd /work/r17c && git checkout 0a2c3ec
    mkdir -p /var/cache/lamp_detector/r17c_build
    ln -s /var/cache/lamp_detector/r17c_build build      # empty
    make signoff

The machine had 15 cores and 47 GB. Synthesis and every session of the router ran at 8
threads, the simulator at 3, and the sign-off command chose its own parallelism.

========================  ===========================  ===========================  ===========
Run                       Start (UTC)                  End (UTC)                    Wall time
========================  ===========================  ===========================  ===========
make signoff              2026-12-23 19:05:53          2026-12-23 19:34:18                     28 min 25 s
signoff run --release     2026-12-23 19:36:19                2026-12-23 20:01:22                  25 min 3 s
========================  ===========================  ===========================  ===========

``make signoff`` built the kit copies, synthesis, floorplan, placement, clock trees,
routing, the ECO stage, the final database, the GDS, every view and the manifest in
its first 2 min 15 s (the manifest was written at 19:08:08), then ran the project's 28
scripts and broken inputs and the whole sign-off run. The release run judged the same
build folder again.

A rehearsal of CI on the release commit (``.ci/run`` on a clean clone with an empty home
folder, 19:18:25 to 19:28:56 UTC, beside ``make signoff``) passed its 22 steps in
10 min 31 s. The commits after the release commit change documents only.

The development build (/var/cache/lamp_detector/r17_build, a clone of the RTL, flow
and constraints of commit ed81c2c, which equal the release commit's) wrote views equal
to the release build's in every checksum, the GDS included. Its whole sign-off run
(18:42 to 19:05 UTC) gave SIGNOFF PASS with 29 passed and wrote runs/signoff.csv with
``--record``, which the release commit holds.

Verdicts
--------

``make signoff``::

    SIGNOFF PASS lamp_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults
    0 failed

The release run, without its notes::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    6 of 6 items passed, 29 s
    PASS  bench        16 of 16 items passed, 59 s
    PASS  equiv        6 of 6 items passed, 64 s
    PASS  crossings    9 of 9 items passed, 86 s
    PASS  grid         7 of 7 items passed, 128 s
    PASS  parasitics   3 of 3 items passed, 131 s
    PASS  electrical   19 of 19 items passed, 133 s
    PASS  corners      12 of 12 items passed, 134 s
    PASS  slack        42 of 42 items passed, 137 s
    PASS  coverage     3 of 3 items passed, 147 s
    PASS  placement    4 of 4 items passed, 151 s
    PASS  antenna      1 of 1 items passed, 171 s
    PASS  clocks       16 of 16 items passed, 228 s
    PASS  constrained  19 of 19 items passed, 228 s
    PASS  exceptions   3 of 3 items passed, 228 s
    PASS  sdc          23 of 23 items passed, 229 s
    PASS  routing      6 of 6 items passed, 321 s
    PASS  lvs          12 of 12 items passed, 927 s
    PASS  macros       15 of 15 items passed, 957 s
    PASS  rtl          7 of 7 items passed, 1028 s
    PASS  mutants      2 of 2 items passed, 1105 s
    PASS  gatesim      24 of 24 items passed, 1142 s
    PASS  power        4 of 4 items passed, 1256 s
    PASS  ir           2 of 2 items passed, 1326 s
    PASS  drc          3 of 3 items passed, 1495 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lamp_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutants' two survivors are release 1.3's (the tracker's start state in the
new-track clear and the configuration registers' clock inverter). The comparison with
the RTL leaves 61 of 32,087 compare points to 20,000 random cycles, the merge lanes'
blend products among them.

The mend and its test
---------------------

The test went into the project's testbench first, as commit 6dd20d8, whose RTL is
release 1.6's, and the mend followed as commit 672748b (Test plan of lamp_detector,
section Frame start right after a sensor reset). The sign-off bench allows twelve runs,
so seven trials open the resets run. Three start trials follow the issue's first case:
a frame-start beat sampled at the first ``sns_clk`` edge after a 16.7 ns reset that
holds no rising edge, 2,000 idle cycles after the last frame, and a frame of two
sensor lines from the third edge, under the reset values. Four wait trials follow the
second: a frame-start entry waits at the FIFO head behind the close of the frame
before it while an 8 ns reset falls about five cycles after its start beat, and the
next frame starts at the 13th edge after the release behind the nine registers
written again. On 6dd20d8 every trial fails, in the simulator without the probes
(``+test=resets``, seed 1)::

    ERROR at 69471.6 ns, core cycle 5210: reset start trial 0: the frame after the reset
        pair 0 is fs 1 fe 0 ls 1 le 0 lamp 00 data 0009600095, expected 137 and 138
    ERROR at 69471.6 ns, core cycle 5210: reset start trial 0: the frame after the reset's
        summary shows overflow 1 broken 1, expected 0 and 1
    ERROR at 231841.9 ns, core cycle 17387: reset wait trial 0: the next frame pair 2 is
        fs 0 fe 0 ls 0 le 0 lamp 00 data 0000000000, expected 1921 and 1922

The frame after the short reset opened on its fourth beat (149 and 150), as the issue
saw, and the run stopped at twelve errors in the third wait trial. On 672748b every
trial passes::

    reset start trial 0: the frame after the reset began 137 and 138 and delivered 8 pairs in order
    reset start trial 0: the next frame began 937 and 938 and delivered 32 pairs in order
    reset wait trial 0: the waiting frame delivered 2 pairs on the reset values
    reset wait trial 0: the next frame began 1917 and 1918 and delivered 32 pairs in order

The waiting frame's two pairs on the reset values show at the ports that its entry
waited in the FIFO across the reset. The twelve runs also pass with the probes (``make
gate-assertions``), the copy probes of the configuration copy among them, and the
held-start trials of release 1.6 still pass in all eight phases. The reference model
has no sensor reset and is unchanged.

Port budgets in the flow
------------------------

The first layout of the mended RTL (the development build at commit 672748b) missed
setup at sign-off::

    fail setup/func/ss_100C_1v60: -0.071378 ns (at least 0), scan_in[6] to
        u_pixel_path.u_config_regs.active[4]$_DFF_P_/SCD; 1 of 21478 endpoints miss

The flow's own timing of the same routed design gave that path +2.05 ns. The budget
of a scan input is 40% of the period after the clock's mean arrival at the registers,
and the flow and sign-off resolved that reference to different registers: the router's
arrival helper averages the rising-edge registers alone, which on ``sns_clk`` are 147
of 2,041 and mostly the capture register on its early branch (mean 1.50 ns at ss),
where sign-off's timer averages both edges and took ``capture_live`` at 3.07 ns. The
flow therefore never saw that the head of a sensor chain, a falling-edge flop about
1.9 mm from its pin behind a buffer of the antenna repair (0.41 ns), had lost its
margin. The constraints of releases 1.3 to 1.6 resolved the flow's reference the same
way, and their worst setup was on the same kind of path.

Commit ed81c2c makes the constraints, in the flow mode and once the tree is built,
take as the reference the rising-edge register whose latency is nearest the mean over
both edges at every corner. The flow then resolved ``sns_clk`` to a register 0.14 ns
from that mean, timed the path at -0.02 ns before repair, and the routed layout gave
+0.371 ns and +0.386 ns on the two sensor scan inputs at sign-off. The sign-off modes
and the written views' constraints are unchanged.

Against release 1.6
-------------------

=====================================  ======================  ======================
Figure                                 Release 1.6             Release 1.7
=====================================  ======================  ======================
setup, ss (worst; logic paths)         +0.129 ns; +1.106 ns    +0.349 ns; +0.65 ns
hold, ff                               +0.089 ns               +0.091 ns
port skew, ss                          0.452 ns                0.126 ns
clock pin slew, tt                     134.3 ps                129.5 ps
capture register insertion, ss         0.976 ns                0.980 ns
lamp set copy's unshared path, ff      0.426 ns                0.429 ns
lamp set copy's launch to capture, ff  0.016 ns                0.029 ns
SRAM input slew, ss                    0.132 ns                0.134 ns
power, tt, workload frame              81.67 mW                81.43 mW
standard-cell area                     493,865 um2             488,029 um2
spares                                 725 cells, 4,608 um2    725 cells, 4,608 um2
synthesized cells                      33,397                  33,364
static IR drop                         0.51%                   0.51%
coverage, lines and branches           99.85%, 98.56%          99.85%, 98.56%
mutants                                28 of 30, 20 of 20      28 of 30, 20 of 20
scan shift                             1,423 cycles            1,423 cycles
pixel outputs' clock-to-output, slow   6.611 ns                6.411 ns
slow model's ``sns_clk`` min. period   18.029 ns               19.427 ns
SRAM read address setup, ss (flow)     2.047 ns                1.282 ns
=====================================  ======================  ======================

Every figure passes its limit. Those that moved the wrong way, and why:

* Logic paths: the worst register-to-register path at ss runs from the labeler's
  ``merge_absorbed[5]`` to the frame resolver's ``slot_state[0]`` with +0.65 ns. Its
  launch register's clock arrives 0.58 ns after the capture register's on the new
  tree, and repair stops once a path meets. The figure comes from a query of the
  development build's sign-off database and parasitics with the func constraints, not
  from a check of the sign-off command, which reports the worst path of each group.
  The worst setup of the design is a port path, ``desc_ready`` into the descriptor
  queue.
* Capture register insertion (+4 ps), the lamp set copy's unshared clock path (+3 ps)
  and launch-to-capture spread (+13 ps), and the SRAM input slew (+2 ps): the new clock
  tree and placement. Each stays under the specification's limit (1.0 ns, 0.50 ns,
  0.05 ns and 0.15 ns).

* ``sns_clk`` minimum period of the slow model: the half-cycle paths into the FIFO
  entries' clock gates have 3.96 ns of slack at ss in the same query (4.53 ns for the
  worst half-cycle path in release 1.6). The write decision that steers those gates is
  the same logic as in release 1.6, since the mend adds the reset sample to the frame
  start and to the flag only, so the loss comes from the new placement. The period
  stays under the 26.936 ns of ``sns_clk``.
* SRAM read address setup in the flow's views: the worst path into B2's ``addr1[3]``
  runs from the tracker's ``track_position[5]`` through 22 cells and three slew
  buffers. It was not traced further than the new placement, and it keeps 1.28 ns.

Views manifest
--------------

The manifest of the views, written by ``make views-manifest`` in the release build and
copied here unchanged. The LEF's pins have release 1.6's shapes and layers, and their
antenna figures differ (Integration notes for lamp_detector, section Compatibility
with release 1.6).

Hand-off views of release 1.7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

:Commit: 0a2c3ec412c66d9742bc5ee12b5e6e23f1940a76
:Results: build/lamp_detector
:Written: 2026-12-23 19:08:08 UTC
:Run: views.sha 1369502544325a90d0ccde6be429f8adc16f1195a3c073357ebf76e87a86315a, finish.sha 6a75b8896b54b03d7a05855eba6e12ec4b5e63fe4a13b979fe568809d2629ddd

=======================  =========  ================================================================
File                     Bytes      SHA-256
=======================  =========  ================================================================
final.gds                126468612  dcd40960b50e5ea0c074ae8ec4a735c62e31194b117772f67d2b23109e2f94b9
lamp_detector.lef        103694     41b200f7f13810eaebaebf6f54aa7b63355045b4f217fb0a8bd23b1fdad455b1
lamp_detector_slow.lib   561632     8fc78533486227c63bf0f82fb19f1467d072ab09ac96880a485d99821e4d03a6
lamp_detector_fast.lib   615876     bc28b0b82e7915ef87a7aed80c1afaa2601ace3210a837bbffa58e2d8dc85c28
final.v                  7722541    56d8cb9c738d60776ccce54e47adc91d96349f5e03a2bee1484936e65980f9c2
route_slow.spef          74416818   7638618e6904315521a1bf40d82bf1e8601ca05db83e8b2a619571d8e8b82bea
route_typical.spef       72858781   2cd416ab20f4277c790869533755ac9a80d6e335678ec036b3ee200b0a405e98
route_fast.spef          70549134   eb834bf2bc59882e1b2b4a92142929c0d34330e1722f3f2e10a35b4c34d0045b
lamp_detector_func.sdc   99260      107bfdfc6a500c3a55abfe5fe42c0b4b714db52a100409d085740725e8d885b4
lamp_detector_shift.sdc  117102     814853aa30682a27a16612682a5dffb26688432285789c9750b645544ec1a17e
=======================  =========  ================================================================

What was not checked
--------------------

* A frame that opens within three ``core_clk`` periods after ``sns_rst_n`` falls, the
  one case in which a frame from before the reset copies the active set, is argued in
  the specification and not provoked by a run; the probe of ``make gate-assertions``
  judges the timing of every copy that the runs make. The sign-off command's crossing
  check judges no reset-domain crossing.
* A configuration write between a dropped frame-start beat and the frame's first
  accepted beat applies to that frame. The model's test shows it; no run of the
  testbench sends such a write.
* The interface's figure of 2.5 to 4 ``sns_clk`` cycles from the entry leaving the FIFO
  to the next frame start being written comes from the RTL's structure, not from a
  measurement.
* The random 46 x 12 frame of release 1.5's issue is still not in the cases.
* The SRAMs are black boxes to DRC and LVS, and their timing rests on typical views
  only, so every figure through them is an estimate.

===========
Release 1.6
===========

Release 1.6 of ``lamp_detector`` is commit 7b6abb6, tagged ``v1.6``. It respins the base
layers of release 1.5 with one mend of the RTL, review finding M6: a frame whose
frame-start entry waited at the FIFO head, behind the close of the frame before it,
while the next frame's frame-start beat arrived, ran on the registers written after its
own frame start, because that beat loaded the active configuration set whether the
FIFO took it or dropped it. The load and the core's copy have no timing relation, so
the copy could also take bits of both sets. The active set now loads only as the FIFO
writes a beat that carries a frame start, and the writer writes no frame start while
its synchronized read pointer shows the previous frame-start entry in the FIFO
(Specification of lamp_detector, sections Input FIFO and Clocks and resets).

The layout is built anew from synthesis with release 1.5's flow, floorplan, pins and
power grid, with a new set of spare cells. Release 1.6 is **signed off**. On a clean
clone with an empty build folder ``make signoff`` passed in one call, every project
script and its broken input and the sign-off run in SIGNOFF PASS, and the release run
with ``--release`` on the same build passed too.

Commands
--------

::

    git clone REPOSITORY /work/r16c && cd /work/r16c && git checkout 7b6abb6
    mkdir -p /var/cache/lamp_detector/r16c_build
    ln -s /var/cache/lamp_detector/r16c_build build      # empty
    make signoff

The machine had 15 cores and 47 GB. Synthesis and every session of the router ran at 8
threads, the simulator at 3, and the sign-off command chose its own parallelism.

========================  ===========================  ===========================  ===========
Run                       Start (UTC)                  End (UTC)                    Wall time
========================  ===========================  ===========================  ===========
make signoff              2026-12-23 15:22:15          2026-12-23 15:50:49          28 min 34 s
signoff run --release     2026-12-23 15:54:37          2026-12-23 16:20:48          26 min 11 s
========================  ===========================  ===========================  ===========

``make signoff`` built the kit copies, synthesis, floorplan, placement, clock trees,
routing, the ECO stage, the final database, the GDS, every view and the manifest in
its first 2 min 16 s (the manifest was written at 15:24:31), then ran the project's 28
scripts and broken inputs and the whole sign-off run. The release run judged the same
build folder again.

A rehearsal of CI on the release commit (``.ci/run`` on a clean clone with an empty home
folder, 15:54:57 to 16:05:59 UTC, beside the release run) passed its 22 steps in 11 min
2 s. The commits after the release commit change documents only.

The development build (/var/cache/lamp_detector/main_build) wrote views equal to the
release build's in every checksum, the GDS included, from the RTL and flow of commit
192f574, which equal the release commit's. Its whole sign-off run (build/signoff/dev,
14:55 to 15:18 UTC) gave SIGNOFF PASS with 30 passed. The release commit copies that
run's figures from its report.json into runs/signoff.csv by hand, in the format that
``--record`` writes, rounded to six digits.

Verdicts
--------

``make signoff``::

    SIGNOFF PASS lamp_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults
    0 failed

The release run, without its notes::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    6 of 6 items passed, 25 s
    PASS  bench        16 of 16 items passed, 61 s
    PASS  equiv        6 of 6 items passed, 75 s
    PASS  crossings    9 of 9 items passed, 96 s
    PASS  antenna      1 of 1 items passed, 140 s
    PASS  placement    4 of 4 items passed, 147 s
    PASS  coverage     3 of 3 items passed, 150 s
    PASS  grid         7 of 7 items passed, 180 s
    PASS  parasitics   3 of 3 items passed, 231 s
    PASS  electrical   19 of 19 items passed, 233 s
    PASS  corners      12 of 12 items passed, 235 s
    PASS  slack        42 of 42 items passed, 236 s
    PASS  constrained  19 of 19 items passed, 389 s
    PASS  clocks       16 of 16 items passed, 389 s
    PASS  exceptions   3 of 3 items passed, 389 s
    PASS  sdc          23 of 23 items passed, 390 s
    PASS  macros       15 of 15 items passed, 454 s
    PASS  routing      6 of 6 items passed, 708 s
    PASS  rtl          7 of 7 items passed, 795 s
    PASS  lvs          12 of 12 items passed, 939 s
    PASS  mutants      2 of 2 items passed, 1097 s
    PASS  gatesim      24 of 24 items passed, 1221 s
    PASS  power        4 of 4 items passed, 1346 s
    PASS  ir           2 of 2 items passed, 1407 s
    PASS  drc          3 of 3 items passed, 1563 s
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

The test went into the project's testbench first, as commit 74bac0a, whose RTL is
release 1.5's, and the mend followed as commit 192f574 (Test plan of lamp_detector,
section Frame start behind a waiting frame start). The sign-off bench allows twelve
runs, so the eight trials open the overflow run instead of a run of their own. Each
trial writes the nine registers of the issue's case, sends a 16 x 4 frame with
``pix_ready`` low for 68 core cycles from the first beat of its last sensor line, the
waiting frame six idle cycles later, the registers again with the SPD black level at
100, and the next frame, whose start beat meets the full FIFO. On 74bac0a every trial
fails, in ``make gate-assertions``, in the simulator without the probes and in the
sign-off command's bench check (``signoff run ... --only lock,design,bench`` on a
worktree of 74bac0a)::

    fail run/test=overflow,case=overflow: BENCH FAIL: 12 errors, after: ERROR at 25512.1 ns,
        core cycle 1913: held start trial 0: the waiting frame's first pair is 517 and 518,
        expected 617 and 618

and 12 or 14 of the waiting frame's pairs ran on the new set. On 192f574 all eight
trials pass, with the next frame's start beat sampled 1.9 to 9.9 ns after a
``core_clk`` edge::

    held start trial 0: the waiting frame began 617 and 618, 0 of its pairs on the new set,
        the next frame 24 pairs, 0 on the old set, 0 frame openings after the waiting frame's
    held start: the waiting frame had not opened at the next frame's start beat in 8 of 8 trials

The waiting frame still loses beats on the full FIFO and reports overflow and broken,
as the issue saw; the review record's claim that it lost no beats of its own was
wrong and is corrected. The reference model now loads the active set where the held
frame start is written, and its test of a dropped frame start adds a write between the
dropped beat and the next one, which applies to the frame; the committed cases are
unchanged.

After the release runs, one reviewer who had no part in the change read the RTL and
the documents against it: pointer wrap, the FIFO clear after a core reset, sensor
resets and beats sampled in them, held end flags, power-up with the unreset start
flag and pointer, and the still time around a copy. The review found no fault in the
mend. It found three sentences imprecise (the cycles until a frame start can be
written again, and a beat sampled in the sensor reset that loads the set though its
entry has no flags), which the interface, the specification and the crossing's reason
now state exactly, and one change of behaviour, which the interface now states: a
frame that follows a frame cut short by the sensor, or the first frame after a sensor
reset while an earlier frame-start entry still waits, loses its first beats and is
broken where release 1.5 took it whole. A stream of frames of the legal sizes without
dropped beats or resets never meets it.

Against release 1.5
-------------------

=====================================  ======================  ======================
Figure                                 Release 1.5             Release 1.6
=====================================  ======================  ======================
setup, ss (worst; logic paths)         +0.376 ns; +1.013 ns    +0.129 ns; +1.106 ns
hold, ff                               +0.089 ns               +0.089 ns
port skew, ss                          0.339 ns                0.452 ns
clock pin slew, tt                     133.7 ps                134.3 ps
capture register insertion, ss         0.964 ns                0.976 ns
lamp set copy's unshared path, ff      0.430 ns                0.426 ns
SRAM input slew, ss                    0.133 ns                0.132 ns
power, tt, workload frame              81.49 mW                81.67 mW
standard-cell area                     492,734 um2             493,865 um2
spares                                 700 cells, 4,449 um2    725 cells, 4,608 um2
synthesized cells                      33,607                  33,397
static IR drop                         0.51%                   0.51%
coverage, lines and branches           99.85%, 98.55%          99.85%, 98.56%
mutants                                28 of 30, 20 of 20      28 of 30, 20 of 20
scan shift                             1,422 cycles            1,423 cycles
slow model's ``sns_clk`` min. period   15.645 ns               18.029 ns
=====================================  ======================  ======================

Every figure passes its limit. Those that moved the wrong way, and why:

* Setup: the worst paths are still the two sensor scan inputs in the functional mode,
  each to the falling-edge flop nearest its pin, which has half a cycle against the
  scan ports' 40% budget. Both heads are active configuration registers about 1.9 mm
  from the south pins; ``scan_in[7]`` reaches ``active[118]`` through its port buffer,
  a slew buffer and a buffer that the antenna repair put in front of the scan input
  (0.297 ns). ``scan_in[6]`` has +0.261 ns. The new placement moved the configuration
  registers; the mend does not touch these paths.
* Port skew: ``u_pixel_output.credits[3]`` sits 0.452 ns ahead of the ``core_clk``
  mean at the slow corner, against the 0.5 ns limit, on a leaf of the new tree.
* Area: 1,131 um2 more, of which 159 um2 are the 25 more spares; the rest is the new
  placement's repair and the writer's start pointer and compare.
* Power: 0.19 mW more on the same workload. The new placement and tree and the
  larger spare set differ; the difference was not broken down by unit.
* ``sns_clk`` minimum period of the slow model: the worst half-cycle path runs from
  the clear request's synchronizer through the write decision, which now also weighs a
  held frame start, to the entries' clock gates. It has 4.53 ns of slack at ss in the
  sign-off run.

Views manifest
--------------

The manifest of the views, written by ``make views-manifest`` in the release build and
copied here unchanged. The LEF's pins have release 1.5's shapes and layers, and their
antenna figures differ.

Hand-off views of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

:Commit: 7b6abb6da33c0d003b68fdb4cdf8d94f98d75d02
:Results: build/lamp_detector
:Written: 2026-12-23 15:24:31 UTC
:Run: views.sha 98c401810a9bb14017ba502950da7f858fce26e9815d86e9ef515fd579f9a5bf, finish.sha f4ae6138a06d81426c22eeb254a7770f2939647dbf6613f6a51dc4dda28e3aaa

=======================  =========  ================================================================
File                     Bytes      SHA-256
=======================  =========  ================================================================
final.gds                127848162  7b1d890eecf427164691ce905e24e92a87345fd43d0941f8e30359c8a0b35009
lamp_detector.lef        108332     59c003123523c7158e0f33a17ad1ac69a750a2a9560dc3fd8a3c883666cece18
lamp_detector_slow.lib   569200     10bbc28d27e3fa05c4d9d8b5accd968c6c0573b8fa9cb2240a851e20eb9239b0
lamp_detector_fast.lib   617876     12623a08a578f67dec4f8f1b7c44190f3413a96e96046de6cd9597f56d5d5874
final.v                  7781442    909cae1f11d12861a94394372e927b71157d247b0a8fd9b233cfdcfb57e30ac3
route_slow.spef          76986823   984e932defcf4f98b355914616f156e756079c60eef835f65824bb2a64c15849
route_typical.spef       75328757   c7f9878dac5f79f2a8521df067be58595234194354a139576a715d44078a044e
route_fast.spef          72835226   001ebd71120c68d0f5fea0092ab81e7974da07ce9e45adf384c55c0f8bd18d6d
lamp_detector_func.sdc   90878      c9e255ef62deac366bb7c2516be858edefe516c165307a4ffe5e350cb81bd63b
lamp_detector_shift.sdc  108588     aa2d68d573415a07fa45954be6aca998ae313c60e1a83703af168721e805b378
=======================  =========  ================================================================

What was not checked
--------------------

* No run shows at the ports which set a frame runs on when its frame-start entry waited
  in the FIFO at a sensor reset; the probe of ``make gate-assertions`` judges only the
  timing of the copy. The sign-off command's crossing check judges no reset-domain
  crossing.
* A configuration write between a dropped frame-start beat and the frame's first
  accepted beat applies to that frame. The model's test shows it; no run of the
  testbench sends such a write.
* The interface's figure of 2.5 to 4 ``sns_clk`` cycles from the entry leaving the FIFO
  to the next frame start being written comes from the RTL's structure, not from a
  measurement.
* The random 46 x 12 frame of release 1.5's issue is still not in the cases.
* The SRAMs are black boxes to DRC and LVS, and their timing rests on typical views
  only, so every figure through them is an estimate.

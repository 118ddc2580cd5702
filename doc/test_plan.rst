Test plan of lamp_detector
==========================

The block is verified at the top level by one self-checking testbench, written from
the interface specification, which compares the ports with the expected streams of a
reference model. The model works on whole images and frames. Its generator writes each
case's stimulus and expected pixel and descriptor streams, and the testbench plays
them with the idle gaps, stalls and resets that a run asks for. Short scripts of the
project cover what the sign-off command does not: scan shift, unknowns after reset, the
pixel latency and the one-cycle label decision, the constraint figures, the clock
insertion, the clock trunks as drawn and the floorplan and scan targets.

Runs
----

The testbench has twelve runs. Together they simulate 40.2 ms, which took 33 s in the
sign-off command's bench check on a shared machine and 39 to 48 s while other builds
loaded it, against a budget of 40 s. The directed steps below add 0.33 ms of it, and
the timed comb frame of the basic case 0.1 ms. The checks of the summary's replaced
field, which release 1.2's patch added and main's testbench holds from release 1.3 on,
add 0.9 ms. Its runs
took 34.5 to 37.5 s of processor time one after another, against 31 to 37 s for the
release 1.1 testbench in the same hour, and 48 and 49 s in the bench check while an
eight-thread placement shared the machine. The frame cut short in the broken case adds
0.05 ms, for 41.15 ms in all. Played three times each, the broken run took 2.39 to
2.57 s of processor time with it and 2.26 to 2.39 s with the case files before it. In
the bench check, held to six processors on a loaded machine, the runs took 57 s with
it and 55 s without it.

The check of SRAM writes in reset (section SRAM writes in reset) moves the resets run's
tracking cut by five core cycles and adds no other simulated time. In three rounds
played one after another on a shared machine, the twelve runs took 30.4 to 37.0 s of
processor time without it and 31.9 to 41.6 s with it, 31.8 and 31.9 s in the quietest
round. The bench check counted 49 s in ``make bench`` and 56 s in ``make mutants`` on
commit c28fe71, against 50 s in ``make mutants`` on commit 906fb61 in the same hour.

The recycled-label frames of the codes case add 0.80 ms and the short core resets and
configuration copies of the resets run 0.32 ms (section Fold order, short core resets
and the configuration copy). Played one after another, the least of two plays each,
the codes run took 1.07 s of processor time in place of 0.70 s and the resets run 3.05 s
in place of 2.38 s. The twelve runs took 27.1 s on the RTL of commit 93823db with them
and 24.9 s on that of commit 629886f without them. In the bench check, on four
processors of a quiet machine, they took 27.7 and 23.9 s.

The start and wait trials of the resets run (section Frame start right after a sensor
reset) add 0.31 ms. In the bench check of the development build's whole sign-off run
of release 1.7, the twelve runs with them took 61 s, as in release 1.6's release run.

The six frames of the returning lamp at the end of the tracking case (section Coverage
and mutants) add 7,779 beats to its 58,245. The twelve runs took 55 s in the bench
check of release 1.8's release run, 70 s in that of the development build's whole
sign-off run and 73 s in that of its CI rehearsal, the last two beside other work on
the machine.

================================  ===========================================================  ==================
Run                               What it checks                                               Findings
================================  ===========================================================  ==================
workload                          one whole 1080p60 frame of procedural pixels with 96         R10
                                  squares, pixels out equal pixels in, overflow clear, the
                                  throughput after a 24-cycle stall, then 96 blobs behind 96
                                  tracks for the tracking figure, bounded at 12,450 cycles,
                                  whose 94 takeovers are sent as 31 (release 1.2)
case basic                        three small frames, blobs on every edge, then a comb closed  R9
                                  in the last binned row, with its summary timed to the cycle
case tracking, stalls             steady, dimming and dark-frame lamps, 40 alternating lamps   R5, S2, S5
                                  of distinct peaks, a lamp of sums 4.1 and 2.1 million
                                  flagged at step 61 and not at 64, then a lamp of code 700
                                  in every other frame at step 700, flagged where it shows
                                  again only through the code 0 of the frames it misses
case capacity, stalls             65 stacked U shapes, a full table, a comb, more blobs than   R14
                                  the capacity, high labels absorbed while the row above
                                  holds them, takeover counts of 17, 5 and 6 and one of 45
                                  sent as 31 (release 1.2)
case codes                        saturated frame, 2 x 2 lamp, code limits, area saturation,   R6, R14, S5
                                  folds whose absorbed records hold the box's extremes, the
                                  left edge among them from the third fold slot, a recycled
                                  label that absorbs another in the run that allocates it,
                                  at eight clock phases
case gaps, stalls                 random sparse images with gaps inside lines, the merge       R7, R8
                                  just before a gap
case config, random start         configuration changes, a wide frame then a narrow one,       R9
                                  bottom-edge then top-edge blobs
case broken                       frames with too few and too many lines, a frame start        R2, S4
                                  without a frame end, short and long lines, frames closed
                                  while the previous frame is still tracking, and in
                                  release 1.2 one with 27 takeovers and a broken frame
                                  after it, and a frame cut short by the next frame's
                                  first binned pixel
case random, stalls               random images and configurations                             R8
resets                            each reset alone at swept phases and pointer values, 2, 14   R1, R3, S1
                                  and 30 ns core pulses, a transfer in the first cycle after
                                  each reset, a backlog drained at one pair per cycle after
                                  every reset, two sensor resets in a row, a sensor reset
                                  while the FIFO holds a dropped frame end, a lamp set
                                  finishing around the next frame start in one-cycle steps,
                                  and in release 1.2 a core reset while 96 dots are tracked
                                  behind 96 tracks, in a cycle in which a result write waits
                                  at the blob table, core pulses of 2 to 13 ns without a
                                  rising edge just after the blob table took an operation,
                                  sensor resets while a frame-start entry waits for the
                                  close before it, and in release 1.7 seven trials of a
                                  frame start right after a sensor reset
overflow                          24 ready-low cycles per line without loss, 2 x 16 in one     R2, R13, S3, S4,
                                  line, 100 cycles ending on the last beat, a frame start      M6
                                  dropped behind a full FIFO just after a configuration
                                  write, and in release 1.6 eight trials of a frame start
                                  that meets a full FIFO while the frame before it waits at
                                  the FIFO head
drops                             desc_ready low for 1.5 frames, then for three frames, one    R4, S6
                                  pending summary with the summed dropped count, and in
                                  release 1.2 the newer frame's own takeover count
================================  ===========================================================  ==================

Directed steps
~~~~~~~~~~~~~~

Four steps provoke conditions that Interface of lamp_detector specifies (sections Frames,
overflow and broken frames, Resets and Where requests meet) and that the runs above do
not meet by chance. The testbench cannot look inside the block, so each step also shows
from the ports that its condition was reached, and fails where it was not.

=====================  ============  ========================================  ========================================
Condition              Run           Outcome checked                           Reached, as the ports show
=====================  ============  ========================================  ========================================
sensor reset while     resets        the frame in flight delivers the pairs    fewer pairs than the frame holds arrive,
the FIFO holds the                   written before the drops and stays open   and pix_ready is low from the dropped
dropped end flags of                 until the next frame start, broken with   frame end until three sns_clk periods
the last line and the                overflow 0, and the next frame is clean   after the reset
overflow mark
dropped beat with      overflow,     the write before the start beat applies   more than the ten pairs that the pixel
``sns_frame_start``    frame 4       to frame 4, which opens with its second   output holds arrive from frame 3 after
                                     beat, so that line 0 starts with that     the start beat, with pix_ready low since
                                     beat's LPD samples and ends with four     the first junk beat, so the FIFO held
                                     that count as 0, and is broken with       frame 3's tail and the junk behind it
                                     overflow set
absorbed ``x_min``     case codes,   the swept blob's descriptor takes its     the generator checks that three teeth
extreme in the third   frame 3       left edge from the last tooth's record    fold in one row, two columns apart, so
fold slot                                                                      the third fold starts while the first
                                                                               two are in flight
lamp set ready and     resets        every sweep frame shows either the set    the release moves by one core cycle a
frame start in one                   of the previous frame's tracking or the   trial and the tracking time seen at the
cycle                                set that the previous frame showed, the   ports is the same in every trial, so the
                                     first trials the old one and the last     six trials cover the cycles from three
                                     the new one, with one switch              before the end of tracking to two after
=====================  ============  ========================================  ========================================

The expected pixels and descriptors of the overflow and codes steps come from the
reference model, and those of the resets run from the testbench's generated frames.

SRAM writes in reset
~~~~~~~~~~~~~~~~~~~~

No macro may take a write while the core is in reset (Specification of lamp_detector,
section Resets). Such a write changes no output, because after a reset every unit
writes a word before it reads it. The testbench therefore counts writes at the macros.
Its SRAM models count, by macro size and in variables of the testbench's package, the
writes that port 0 takes at each rising edge and the write requests that stand at its
pins. The testbench takes the write counts when ``core_rst_n`` falls and compares them
at every falling edge of ``core_clk`` until the second rising edge after the release.
Any write in that time fails the run. The check covers the power-up reset and every
core reset of the twelve runs.

One step meets a write in flight on purpose. The core reset that cuts the tracking of
the resets run's second dot frame waits for a rising edge after which a write request
stands at the 32x256 macros (C0 and C1, the blob table), and falls a quarter cycle
later. The run fails if no core reset fell while such a request stood. On commit
c28fe71 (build/signoff/mutants) a write was requested at the 8x1024 macros (the row
aligner and the label row) when 9 of the run's 14 core resets fell, at the 32x512
macros when 1 fell, and at the 32x256 macros when the tracking cut fell.

``make reset-writes-broken`` runs the resets run in the simulator on a copy of the blob
table whose ``write_valid`` has no reset, and passes only when the run fails on the
writes that C0 and C1 take at the first edge of the tracking cut. The flop starts
unknown in that simulator, so it writes nothing at power-up. In a trial with a copy of
the testbench whose tracking cut came at the earlier fixed time, 10,506 cycles after
the frame's last pair, no core reset fell on a request at the 32x256 macros, and the
run failed on that alone, on the RTL and on the copy.

Frame start behind a waiting frame start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame runs on the registers written before its own frame-start beat, also where its
frame-start entry waits at the FIFO head while the next frame's frame-start beat
arrives (Interface of lamp_detector, section Configuration beats; review finding M6).
The overflow run begins with eight trials of that case from a fresh start, with the
generated and file checks off. Each trial writes the nine registers so that the merged
value is the SPD sample and no pixel is foreground (black levels 0, ratio 0x010, knee 0,
saturation 4095, pulse shift 15, blob threshold 0x3FFFFF), then sends three 16 x 4
frames of five sensor lines of four beats with every LPD sample at 100:

* the first, back to back, with ``pix_ready`` low for 68 core cycles from the first
  beat of its last sensor line, past the stall budget, so that its close stays in the
  pixel pipeline;
* six idle cycles later the waiting frame, back to back, whose frame-start entry waits
  at the FIFO head behind that close while its beats fill the FIFO;
* three idle cycles later the nine registers again with the SPD black level at 100,
  and two idle cycles later the next frame, with eight idle cycles after each line,
  whose frame-start beat meets the full FIFO.

The SPD samples of the three frames start at 301, 601 and 2001, and the sample of line
``l``, column ``c`` adds ``16 l + c``, so each pair's value shows both its frame and the
set it ran on. A trial fails where the waiting frame's first pair is not 617 and 618,
where any pair of the first two frames ran on the new set or any pair of the next
frame on the old one, where the next frame delivers no pair, or where the waiting
frame's summary does not show the overflow that proves the FIFO was full. Each trial
starts six sensor cycles later than the one before, so the next frame's start beat
is sampled 1.9 to 9.9 ns after a ``core_clk`` edge across the eight trials. The ports
cannot show that the waiting frame had not yet opened when that beat came, so under
``RTL_PROBES`` (``make gate-assertions``) the run also fails unless no frame opened
between the waiting frame's start beat and the falling edge after the next one's, in
every trial. The model's test of a dropped frame start shows that a write between the
dropped beat and the next beat written applies to the frame.

=====================  ==========  ================================================  ===================================
Rule                   Run         On commit 74bac0a (RTL of release 1.5)            On commit 192f574
=====================  ==========  ================================================  ===================================
a waiting frame runs   overflow    "held start trial 0: the waiting frame's first    "the waiting frame began 617 and
on the registers                   pair is 517 and 518, expected 617 and 618", 12    618, 0 of its pairs on the new
written before its                 or 14 of its pairs on the new set, in every       set" in all eight trials, and "the
start beat                         trial until the run stops at 12 errors, in        waiting frame had not opened at the
                                   ``make gate-assertions``, in the simulator        next frame's start beat in 8 of 8
                                   without the probes and in the bench check         trials"
=====================  ==========  ================================================  ===================================

Frame start right after a sensor reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a release of ``sns_rst_n`` alone, the beat sampled at the third ``sns_clk`` edge
is the first that can be accepted, if it carries ``sns_frame_start``, and neither a
beat sampled in the reset nor a frame-start entry written before it holds that frame
start back (Interface of lamp_detector, section Resets). The resets run begins with
seven trials of this from a fresh start, with the generated and file checks off, on
16 x 4 frames of five sensor lines of four beats.

Start trials (three). The nine registers are written as in the held-start trials, a
whole frame follows with every LPD sample at 100, and 2,000 to 2,002 idle cycles leave
the FIFO empty and the pixel path idle. ``sns_rst_n`` then falls 3.0 to 6.8 ns after a
rising edge and stays low for 16.7 ns, so the reset holds no rising edge. A beat with
``sns_frame_start`` and ``sns_line_start`` is sampled at the first edge after the
release, an idle beat at the second, and from the third edge on a frame of two sensor
lines with no frame end, whose LPD sample of line ``l``, column ``c`` is
``201 + 16 l + c``. Under the reset values the merged value is the LPD sample less 64,
so its output line 0 must be 137, 138 to 151, 152 in eight pairs. Sixty idle cycles
later ``FRAME_WIDTH`` 16 and ``FRAME_HEIGHT`` 4 are written, and 20 idle cycles later
a whole frame with LPD samples from 1001, which must deliver its 32 pairs from 937 and
938 in order and close the frame before as broken. A trial fails where the reset missed
its place, where a frame's pairs differ in value or flags or in number, where pairs
follow the last frame, or where the broken frame's summary shows overflow.

Wait trials (four). The first frame is sent back to back with ``pix_ready`` low from
the first beat of its last sensor line, so that the next frame's frame-start entry
waits at the FIFO head behind its close. Six idle cycles later the waiting frame sends
its first five beats, and 1.5 to 2.2 cycles after the last of them is driven,
``sns_rst_n`` is low for 8 ns. ``pix_ready`` rises at the eighth core cycle after the
reset falls. From the third edge after the release the nine registers are written again
with the SPD black level at 100, and at the 13th edge the next frame starts, with zero
to three idle cycles after each beat. The first and next frames run on the set of the
held-start trials, so their pairs are the SPD samples less the black level. The waiting
frame must deliver at least one pair and only pairs of 36 and 36, the LPD sample less
64, which shows at the ports that it opened after the reset on an entry from before
it; the next frame must deliver its 32 pairs from 1917 and 1918 in order, and its
summary must show neither overflow nor a broken frame.

=====================  ==========  ================================================  ======================================
Rule                   Run         On commit 6dd20d8 (RTL of release 1.6)            On commit 672748b
=====================  ==========  ================================================  ======================================
a frame start at the   resets      "reset start trial 0: the frame after the reset   "the frame after the reset began
third edge after a                 pair 0 is ... data 0009600095, expected 137 and   137 and 138 and delivered 8 pairs
sensor reset opens                 138" (it opened on its fourth beat, 149 and       in order" and "the next frame began
its frame                          150), and its summary shows overflow, in all      937 and 938 and delivered 32 pairs
                                   three start trials                                in order" in all three trials
a frame-start entry    resets      "reset wait trial 0: the next frame pair 2 is     "the waiting frame delivered 2 pairs
from before a sensor               ... data 0000000000, expected 1921 and 1922",     on the reset values" and "the next
reset holds back no                and its summary shows overflow and a broken       frame began 1917 and 1918 and
frame start                        frame, in each wait trial until the run stops     delivered 32 pairs in order" in all
                                   at 12 errors                                      four trials
=====================  ==========  ================================================  ======================================

These messages come from the simulator without the probes (``+test=resets``, seed 1).
On commit 672748b the run also passes with the probes in ``make gate-assertions`` and
in the sign-off command's bench check.

Fold order, short core resets and the configuration copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three tests hold rules that the RTL of commit 629886f breaks. Each fails there and
passes on the RTL of commit 93823db.

A recycled label that absorbs another label in the run that allocates it must keep the
absorbed label's record (Interface of lamp_detector, section Labeling). Frames 4 to 11
of the codes case play one such frame at eight phases of the two clocks (Test cases,
section Cases), and the model gives their descriptors.

The resets run applies nine core reset pulses of 2 to 13 ns that hold no rising edge of
``core_clk``. Each falls 0.15 ns after an edge at which the blob table took an
operation, which the testbench sees as a read request at the 32x256 macros, and the run
fails where no such request comes or a pulse holds an edge. Three pulses fall in the
labeling of a comb frame's teeth, three in the folds of its bar row and three in its
tracking. The operation left behind is not valid, so no port shows it. The assertion
``stage_gate_hold`` beside the blob table's stage gate does, three edges after the
release. The sign-off command's bench evaluates the RTL's assertions too and stops the
run there.

The same run sends six sensor resets, each while the frame-start entry of a frame of the
identity configuration waits at the FIFO head for the close of the frame before it. The
reset falls 248 to 263 ns after the last beat of that frame, 3 ns later in each trial.
The core copies the active set with plain flops as the frame opens, so the set must hold
still for the ``core_clk`` period before that edge. A simulation without delays cannot
show a mixed copy, so a probe in the testbench judges the timing. At every frame opening
of every run it fails the run where the copy equals the active set and that set changed
within the period before the edge. It also counts the openings within a period after a
sensor reset, and the resets run fails where there are none. The probe names signals
inside the design, which the netlists lack, so it is compiled only under
``RTL_PROBES``, which ``make gate-assertions`` defines.

=====================  ==========  ================================================  ===================================
Rule                   Run         On commit 629886f                                 On commit 93823db
=====================  ==========  ================================================  ===================================
recycled label keeps   case codes  "frame 4 descriptor 1: expected ... x 1..9 y      ``BENCH PASS`` in both checks
the absorbed record                2..3 peak 2f5 area 4, seen ... x 1..9 y 3..3
                                   peak 2ce area 4", and the same for frames 5 to
                                   9 until the run stops at 12 errors, in ``make
                                   gate-assertions`` and the bench check (all eight
                                   frames in a trial without the error limit)
stages empty after a   resets      ``stage_gate_hold`` failed three edges after      "3 in labeling, 3 in folds, 3 in
short core reset                   each of the nine pulses in ``make                 tracking", no assertion failed
                                   gate-assertions``, and the bench check stopped
                                   the run at the first
copy of a settled      resets      in ``make gate-assertions``, six errors such as   no error, and "97 frame openings
active set                         "the frame that opened at 4312742.293 ns copied   copied the configuration, 6 of
                                   the active configuration set 10.057 ns after it   them within a core_clk period
                                   changed, within one core_clk period", 1.0 to      after a sensor reset"
                                   12.9 ns after the change
=====================  ==========  ================================================  ===================================

The summary's replaced field
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 added these checks in its ECO patch, and from release 1.3 on they are part
of the testbench on main's RTL. From release 1.2 the frame summary's bits 4:0 carry
the number of valid tracks that new
blobs took over in the frame, saturating at 31. The testbench compares every summary
word whole, so the field is checked in every run. Where the case files cannot give the
count, the testbench keeps a shadow of the tracks, which applies matching, new tracks
and misses (steps 1 to 3 of section Tracking) to the blob descriptors of each tracked
frame and is cleared by every core reset. The shadow gives the counts of the generated
frames and of the frames that the drops run plays a second time, whose tracks differ
from those of the case. On every frame that the drops run plays once, the shadow must
give the count in the case files, or the run fails.

Seven conditions are directed. Each named run fails if its summaries never show its
condition, compared whole and found equal.

=====================  ============  ========================================  ========================================
Condition              Run           Outcome checked                           Reached, as the ports show
=====================  ============  ========================================  ========================================
a count of 1 to 30     case          the counts of the case files: 17, 5 and   a summary with a count from 1 to 30
                       capacity,     6 in capacity, 27 in broken, and 16
                       case broken,  after the core reset of the resets run
                       resets
a saturated count      case          frame 4 counts 45 takeovers and sends 31  a summary with 31
                       capacity
a scene change of 96   workload      the tail frame's squares lie away from    the shadow held 96 valid tracks before
blobs into 96 valid                  the 1080p frame's, so 94 of its 96 blobs  the tail frame, which has 96 blobs, and
tracks                               take over valid tracks and it sends 31    its summary has 31
a broken frame after   case broken   the 9-line frame after the moved dots     its first pair comes after the summary
a finished count                     sends 0, although the last tracking       of the last tracked frame, which
                                     counted 27                                counted 27
a newer summary over   drops         frame 5's summary replaces frame 4's      frame 4's summary never comes, and the
a pending one                        pending one and sends frame 5's own       shadow gives the two frames different
                                     count, 2, not frame 4's 4 or their sum    counts, neither of them 0
a core reset during    resets        the frame after the reset takes over no   all pairs of the cut frame arrive and
tracking                             track and the next one only the 16 of     none of its descriptors, the reset
                                     its moved row, as the shadow gives from   comes 10,511 cycles after its last
                                     the reset state                           pair, and the shadow with the tracks
                                                                               from before the reset gives the next
                                                                               frame 31
a frame cut short      case broken   frame 21 sends only its summary, broken   frame 21 is whole at the pixel port
by the next frame's                  with lamps, unmarked and replaced 0,      (every line of its size, each with
first binned pixel                   although the last tracking counted 1      pix_line_end, and pix_frame_end), with
                                     lamp and 27 takeovers                     overflow clear, and the last tracked
                                                                               summary came before its first pair, so
                                                                               that nothing but the cut can break it
=====================  ============  ========================================  ========================================

The resets run sends four frames of 96 dots, one binned pixel each, with the match
margin at 0, before its other steps. The dots of each frame sit at one of three column
phases, so that no dot overlaps a track of another phase. The first frame fills every
track, and the second, at another phase, is tracked behind all 96 of them. A core reset
comes at least 5,200 ``sns_clk`` cycles after that frame's end, in the first cycle after
them in which a write waits at the blob table (section SRAM writes in reset). On the RTL
as it stands that is in the new-track step, with 18 takeovers counted and the result
write of the 18th in flight. The third frame, at the third phase, must then take over
no track, and the fourth moves its last row to another phase and takes over 16.
Because the tracker's count has no reset, the third frame also shows a count that is
not cleared when tracking starts.

Frame 21 of the broken case is a 376 x 4 frame whose last binned row holds 93 merges,
and frame 22 follows it at once (Test cases, section Stimulus rules). In a trial with a
display added to a copy of the testbench, the frame closed with 47 folds pending, and
19 were still pending 67 cycles later when frame 22's first binned pixel ended the
resolve.

Copies of the RTL with each of these faults fail the runs named:

===========================================================  ==================================
Fault                                                        Failing runs
===========================================================  ==================================
the count wraps instead of saturating                        workload, case capacity
the count is not cleared when tracking starts                resets, case capacity, case gaps,
                                                             case config, drops
a broken frame's summary takes the tracker's count           case broken
a cut frame's summary takes the tracker's count              case broken
a newer summary adds the pending one's count to its own      drops
a newer summary keeps the pending one's count                drops
tracks stay valid through a core reset                       resets, case config
new tracks in invalid slots are counted too                  all twelve
===========================================================  ==================================

The RTL also carries assertions that every run evaluates: the equivalence table's
invariant on every clock, a pair's arrival seven cycles after its take from the FIFO
with at most two pairs ahead of it (which bounds the pixel latency at 10 cycles), the
credit count, the binning banks, the row aligner's read and write columns and the fold
returns.

The lamp set's age
------------------

Release 1.4's patch adds the rule of Interface of lamp_detector, section Lamp set age,
to the RTL, the model, the cases and the testbench. The sign-off command takes at most
twelve bench runs, so the patch adds no run: the broken case's run becomes ``+test=case
+case=broken +age=expiry``. After the broken case it resets both domains, plays frames
0 to 5 of the ``expiry`` case, then applies a core reset with three broken frames
counted and plays the whole case. A table of thirteen frames judges the first line of
each frame where the set changes against the model. The broken run took 5.1 s in place
of 2.4 s, and the twelve runs 39 to 45 s, as the machine's load went.

=========================================  ====================================================
Condition                                  Outcome checked at the frame start
=========================================  ====================================================
three broken frames in a row               the set stays active
four broken frames in a row                no box from the next frame start
a later tracked frame                      its set becomes active again
a tracking that ran through the run        its set never becomes active, also once withdrawn
a frame started during a tracking          no box while the run holds
a core reset with three broken counted     the first frame after it, before any tracking
three broken frames, then a frame cut      both later frames marked, since the cut frame
short by the next one, then a tracked one  counts as closed tracked
=========================================  ====================================================

In the release 1.4 sign-off run the gate-level runs played this run on the synthesized
and the final ECO netlists, from three random starts and from ones, and it passed on
each (runs/release_1_4.rst).

Copies of the patched RTL with each of these faults fail the run (the frame numbers of
the expiry case in parentheses):

=========================================================  ==============================
Fault                                                      Failing checks
=========================================================  ==============================
the count saturates at 1                                   two broken keep the set (5)
the count saturates at 2                                   three broken keep the set (6),
                                                           the fourth shows it (10)
``expired_row`` held at 0                                  empty set (11), inactive set (18)
the expiry applied a line late                             11, 12, 18, 19
``set_expired`` never cleared                              set active again (12)
any take ends the expiry                                   inactive set (18)
the first tracking kept through a fourth broken close      18, 25
no withdraw                                                withdrawn set (25)
frame starts during tracking not counted                   24, 25
the first tracking cleared by any broken close             26
the marker's box reset lost                                first frame after the reset (0)
a close with folds pending counted as broken               cut frame (31), next frame (32)
=========================================================  ==============================

Two faults change no outcome at the ports and no check fails on them: the first
tracking's copy a cycle later replaced by the flag itself, and the age registers
without their reset. The copy guards a take and a tracked close in one cycle, which
the frame timing cannot bring about. A core reset clears the count, but no set is
active after a reset until a frame closes tracked, which clears it too.

The patched RTL's mutants, drawn by the sign-off command's default draw, gave 28 of 30
and 20 of 20. The only mutant of the new logic drawn (a frame start inverted) was
caught, and the two survivors are release 1.3's. A draw with another seed gave 28 of 30
and 19 of 20, its new-logic mutant caught and its three survivors in release 1.3's
logic (a resolver slot bit stuck, a labeler flag without reset and a resolver compare
inverted). These runs were made on the patched RTL alone, outside a sign-off run.

Recorded timing
~~~~~~~~~~~~~~~

Two figures are held to what the release 1.1 RTL gives, because the interface bounds
them only loosely. A change to the timing of the blob path moves them, and they are
then measured again.

=======================  ============  ==================  ===================================================
Figure                   Run           Held to             Reason
=======================  ============  ==================  ===================================================
tail frame's summary,    workload      at most 12,450      a tracker four times slower still meets the
cycles after its last                  cycles (12,399      49,500-cycle bound
pixel handshake                        measured)
comb frame's summary,    case basic,   exactly 353 cycles  the frame closes with four folds in flight, the
cycles after its last    frame 3                           fourth waiting for a slot, so a fold that starts
pixel handshake                                            or takes its slot a cycle early or late moves the
                                                           summary and nothing else at the ports
=======================  ============  ==================  ===================================================

The comb frame's figure was seen to fail on two mutants of the fold engine: label 9
held back while the third fold slot is busy (359 cycles) and the pending mask clocked
on the falling edge (352 cycles).

Project scripts
---------------

===================  ======================================================  ==========================
Script               Checks                                                  Seen to fail on
===================  ======================================================  ==========================
scan-sim             eight chains shifted at 25 MHz, each pattern seen at    a chain cut at one link
                     its scan output after the chain's length, on the
                     placed netlist in CI and the routed one under
                     make signoff
xcheck               RTL from unknown flops and SRAMs; no unknown control    a valid flop without reset
                     output after both resets
floorplan check      utilization, keep-out, pin sides, macro rows,           a doctored DEF; a copy of
                     orientation and gaps, chains and their clocks, the      the final layout with one
                     chains of one clock within one flop of each other,      flop moved from chain 0 to
                     routing layers, on the placed DEF in CI and the final   chain 1
                     one under make signoff (layout-check)
constraint check     every query matches, no unconstrained endpoint, legal   a doctored database
                     macros, every cell supplied, in both modes
model tests          merge, codes, labeling, recycling, tracking rules       a changed expected file
sdc-check            periods, uncertainty, cell and net derates (aging on    a copy of the constraints
                     the late cell derate, SRAMs apart) and transition       with a late cell derate
                     limits as the timer holds them, in both modes           of 1.05
trunk-report         layers, rule, load and slow-corner slew of each clock   copies of the routed
                     trunk net and of the port net into its root, and on     database: the core_clk
                     met4 and met5 the drawn width of wire under the rule    rise without its rule,
                     and the clearance to every shape of another net, each   the rule's met4 width at
                     at least twice the layer's minimum                      0.30 um, a signal wire
                                                                             0.30 um beside the rise
clock-report         insertion and skew of each clock, each SRAM clock pin   copies of the database: a
                     on a leaf net shared with registers, capture register   delay cell on one capture
                     insertion at the slow corner, the lamp set copy's       flop's clock, one SRAM
                     unshared clock path (at most 0.50 ns) and launch to     clock pin behind two
                     capture (at most 0.05 ns) at the fast corner, the       buffers of its own, two
                     slew at every pin of the clock network at the slow and  delay cells in front of
                     the fast corner (at most 0.5 ns, each pin held to that  one lamp box gate, one
                     limit by the timer)                                     leaf buffer of core_clk
                                                                             made a clkbuf_1
cell census          each stage's cells by the step that added them, every   a copy with one cell
                     name in one class, hold buffers by the unit they lead   renamed (run once)
                     to
gate-assertions      every run of the testbench on the RTL in the            the labeler with its mask
                     simulator, with the assertions beside the clock gates   gate closed to foreground
                     on and the probes inside the RTL compiled               pixels (basic case); the
                                                                             RTL of commit 629886f
                                                                             (case codes, resets)
slew-trace           each slew and capacitance buffer tree by its driver,    the floorplan database,
                     with loads, span and area                               which has none (run once)
sram-slew            every SRAM input within the 0.15 ns of the flow's       copies of the flow's SRAM
                     SRAM views at the slow, typical and fast corners,       views with the limit at
                     with worst slews and setup and hold slack at the pins   0.05 ns
latency-check        each pair sent within 10 cycles of its FIFO take while  twelve output credits
                     pix_ready stays high, over 30,720 pairs with stalls of
                     1 to 8 cycles
label-check          the labeler alone at one binned pixel per cycle, each   the W neighbour taken one
                     pixel decided in the next cycle, its labels and merges  pixel late
                     giving the 8-connected components of shapes and
                     random images
views-check          each hand-off view read back in a fresh session: the    copies of the views: a LEF
                     abstract's size, pins, supply pins and obstructions     without a pin, with a met2
                     (keep-out open on met1 to met3), each timing model's    obstruction in the
                     pins, corner and clock-to-output (slow against the      keep-out, without VDD; a
                     flat routed design, fast under slow), both modes'       Liberty without a pin; an
                     constraints on the netlist with nothing unmatched and   SDC naming a missing port;
                     no file named, every output port alone on its net       a netlist with a shared
                                                                             output net
views-manifest       every view present and not empty, with size and         a folder without the
                     SHA-256 under the commit and run stamps                 shift-mode constraints
spare-report         every spare of the place stage's plan present, of its   copies of the database:
                     cell, at its site and fixed, kept from optimization,    an inverter moved by a
                     its inputs tied and outputs open, its flops on          site, a nand2 resized, a
                     core_clk, scan_en and a chain; each unit finds a        nor2 input untied, an
                     change of release 1.2's size within 140 um; the         inverter removed
                     nearest spare of each kind at each unit's worst and
                     typical register, on the placed database in CI and
                     the final one under make signoff
===================  ======================================================  ==========================

Coverage and mutants
--------------------

In ``make mutants`` on commit c28fe71 (build/signoff/mutants), the runs reach 99.69%
of the RTL's lines (1,299 of 1,303) and 98.17% of its branches (590 of 601). Of the
sign-off command's mutants, 29 of 30 over all modules and 20 of 20 in control logic
are caught. On release 1.3's RTL, with the clock inverters of the falling-edge writes,
the sign-off command draws another mutant among the 30, and its run on the release
1.3 layout (runs/release_1_3.rst) catches 28 of 30 and 20 of 20 at the same coverage.
The count's increment and its saturation are both reached, and so are the resolver's
abort and the arms of the replaced, lamps and unmarked fields for a resolve cut short.
Before the broken case held frame 21, those four branches were left out, with 1,296
lines and 586 branches reached.

On the RTL of commit 93823db, with the recycled-label frames, the short core resets and
the configuration copies, the sign-off command's coverage and mutants on four processors
reach 99.85% of the lines (1,336 of 1,338) and 98.54% of the branches (609 of 618), and
catch 28 of 30 mutants over all modules and 20 of 20 in control logic. The two survivors
are the tracker's state bit and the configuration registers' clock inverter, below. One
more mutant of the draw was proved to change no output and was replaced.

On the RTL of commit 192f574, with the held-start trials, the whole sign-off run of the
release 1.6 layout reaches 99.85% of the lines (1,355 of 1,357) and 98.56% of the
branches (617 of 626), and catches 28 of 30 mutants over all modules and 20 of 20 in
control logic, with the same two survivors. One control mutant falls in the new logic
(the load of the writer's start pointer stuck on), and the held-start trials catch it.

A one-line fault outside the sign-off command's draw, the tracker writing code 1
instead of 0 into a track's history for a frame it misses (rtl/tracker.sv, next state
of the track), passed the tracking run with its first 14 frames. Every lamp of those
frames that misses frames differs from its other codes by far more than the step, so a
history entry of 1 in place of 0 flags the same lamps. The tracking case now ends with
six 64 x 80 frames at alternation step 700 and count 2, with a lamp of code 700 in the
first, third and fifth. Only a difference to 0 reaches the step, so the lamp is flagged
where it shows again. With that fault in a copy of the RTL, the tracking run fails
(12 errors): the summary of the first frame it misses reports 0 lamps where 1 is
expected, and the next frame's pixels lose their lamp bits. The case's own check,
with the same fault in a copy of the model, fails on the lamp's flags
([False, False, False]). The unchanged RTL passes the run, and the faulty copy passes
the run on the case files of commit a0fb43b. The lamp lies below every earlier track's
box and margin, so that it starts a track of its own.

Before the comb frame was timed, the release 1.1 RTL left only 27 of 30 caught,
because two mutants of the fold engine change only the cycle in which a frame's
resolve ends (section Recorded timing). Before the SRAM models counted writes, 19 of 20
control mutants were caught (release 1.2, and ``make mutants`` on commit 906fb61). The
blob table's ``write_valid`` without its reset survived, because the write that it
takes at the first clock of a core reset goes to the record in flight, which no unit
reads again before it is written afresh. In a trial, a copy of the testbench of commit
e4d707a folded every output port into one hash at both edges of ``core_clk``, in every
cycle, valid or not. A copy of the RTL without that reset gave the RTL's hash in all
twelve runs, and failed only in the resets run, on the check of SRAM writes in reset.
The mutant is now caught in the basic case, because the mutant
runs start every flop at 1 and the flop then writes at the first edge of the power-up
reset, and from any start by the tracking cut of the resets run (section SRAM writes
in reset).

Two mutants survive, and neither can change an output. The tracker's state bit stuck at
1 in the clear of the new-track marks also clears them while the tracker idles. The
only way out of idle is the start state, which clears them unconditionally, and
nothing in either state reads them. The tracker's clock runs in idle only in the cycle
that starts tracking, so every tracked frame takes the mutant's path, and no input can
make the two designs differ at any port. In the same trial, a copy of the RTL whose
marks are also cleared in the idle state, which is the mutant written as RTL, gave the
RTL's hash in all twelve runs (2,502,442 samples in the workload run). The case random
run with stall seed 2 instead of 1 gave another hash, so the hash does see a change of
output timing. The trial's copies are not kept.

The second survivor inverts the input of the configuration registers' clock inverter,
so that the shadow and active sets load on the rising edge of ``sns_clk`` instead of
the falling one, as they did in release 1.2. Their data comes from the capture register
and the beat decode, which hold for a whole ``sns_clk`` cycle, so either edge loads the
same values, and the active set is still stable long before the core copies it at the
frame start that leaves the FIFO. The edge matters for hold margin alone, which the
sign-off command's timing checks on the layout. The mutant passed all twelve runs in
the sign-off command's own trial of it, and no specified behaviour at the ports can
tell the two edges apart in a simulation without delays.

Known gaps
----------

These are not tested by any run:

* A core reset with a write in flight to a macro other than C0 and C1, met on
  purpose. The resets run meets such writes at the 8x1024 and 32x512 macros only
  through the phases that its resets sweep, and a change of timing can move them off.
  The write counts are kept by macro size, so a write taken in reset shows the size
  and not the instance.
* A resolve cut short while ``pix_ready`` is low. Frame 21 of the broken case is cut
  short for certain only while ``pix_ready`` is low for at most 16 cycles between the
  start of its last sensor line and frame 22's first binned pixel. The run that plays
  the case holds it high, so no run cuts a resolve short behind a stall.
* A single lost pixel-output credit is not visible at the ports, because ten credits
  leave one spare over the nine-cycle credit loop. Two lost credits are.
* The outcome of a lamp set that becomes ready in the cycle of a frame start. The sweep
  reaches that cycle, but no port shows which of its trials it was, so the rule that the
  frame keeps the old set is not checked. A copy of the RTL that raises the ready a
  cycle early still passes, with the switch one trial earlier.
* A held start flag at a sensor reset. After the reset only a beat with
  ``sns_frame_start`` is accepted, so a start flag that outlived the reset would join a
  beat that carries it anyway, and no port would show it.
* The frame count wrapping at 65,536. That takes 65,536 closed frames. The shortest
  frame, one beat with all four flags, can follow the one before every 7 ``sns_clk``
  cycles (at 6 the FIFO backs up and frames merge), so the wrap needs 12.4 ms of
  simulated time. A trial harness with the block alone and no checks took 5.1 s for
  it, against about 30 s for all twelve runs, and the mutant and netlist runs repeat
  every run.
* A configuration write between a frame's dropped frame-start beat and its first
  accepted beat, which applies to that frame. The model's test of a dropped frame start
  shows it; no testbench run sends such a write.
* The configuration of a frame whose frame-start entry waits in the FIFO when a sensor
  reset comes. Such a frame runs on the reset values, but the frames of the resets run
  that meet this deliver no pairs, so no port shows which set they copied, and the
  probe of the configuration copy judges only its timing. A copy of the RTL whose active
  set had no reset and whose frames always copied it passed the resets run.
* The label release delayed beyond row y + 2 by an unfinished fold. No legal frame
  delays it. Row y holds at most one merge in every second column, and at most 95, and
  its folds run beside labeling and through the whole even line of row y + 1, whose
  binned columns take one cycle each with no labeling write. In a trial run of a copy of
  the RTL with a display added, 94 merges in one row of 190 binned columns left 17 folds
  at that row's end and none at the next. Only a broken frame with a short line inside
  it can shorten that even line, and the interface expects no exact results of such a
  frame.

The project scripts have these limits:

* The cell census classes cells by the names that each step of the flow gives them.
  A step that named its cells like another would be counted with it. Its failure on
  an unknown name was seen once by hand and has no make target.
* The latency check times a pair's FIFO take by an internal signal, so it runs on the
  RTL and not on a netlist. Eleven credits still pass it (worst 10 cycles), so its
  broken input has twelve.
* The label check drives the labeler alone, with folds that finish at once and no
  gaps inside a row, and redraws random frames that would need more than 60 labels.
  The top-level testbench covers those cases.
* The constraint check reads each derate from one flop arc, one net and the nine SRAM
  instances, so a derate set on other particular cells would go unseen.
* The trunk report measures clearance on met4 and met5 only, and only within 25 um of
  a trunk. The wires below met4 that reach the buffer pins (at most 10 um each) keep
  the default width and spacing. The clearance limit is twice the layer's minimum
  spacing, without the wider spacing of the layer's table beside wide metal, and a
  net's own shapes are not measured against each other.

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

The testbench has twelve runs. Together they take about 32 s of simulation on an idle
machine (36 to 38 s measured under load), under the 40 s budget.

================================  ===========================================================  ==================
Run                               What it checks                                               Findings
================================  ===========================================================  ==================
workload                          one whole 1080p60 frame of procedural pixels with 96         R10
                                  squares, pixels out equal pixels in, overflow clear, the
                                  throughput after a 24-cycle stall, then 96 blobs behind 96
                                  tracks for the tracking figure, bounded at 12,450 cycles
case basic                        three small frames, blobs on every edge                      R9
case tracking, stalls             steady, dimming and dark-frame lamps, 40 alternating lamps   R5, S2, S5
                                  of distinct peaks, a lamp of sums 4.1 and 2.1 million
                                  flagged at step 61 and not at 64
case capacity, stalls             65 stacked U shapes, a full table, a comb, more blobs than   R14
                                  the capacity, high labels absorbed while the row above
                                  holds them
case codes                        saturated frame, 2 x 2 lamp, code limits, area saturation,   R6, S5
                                  folds whose absorbed records hold the box's extremes
case gaps, stalls                 random sparse images with gaps inside lines, the merge       R7, R8
                                  just before a gap
case config, random start         configuration changes, a wide frame then a narrow one,       R9
                                  bottom-edge then top-edge blobs
case broken                       frames with too few and too many lines, a frame start        R2, S4
                                  without a frame end, short and long lines, a frame closed
                                  while the previous frame is still tracking
case random, stalls               random images and configurations                             R8
resets                            each reset alone at swept phases and pointer values, 2, 14   R1, R3, S1
                                  and 30 ns core pulses, a transfer in the first cycle after
                                  each reset, a backlog drained at one pair per cycle after
                                  every reset, two sensor resets in a row
overflow                          24 ready-low cycles per line without loss, 2 x 16 in one     R2, R13, S3, S4
                                  line, 100 cycles ending on the last beat
drops                             desc_ready low for 1.5 frames, then for three frames, one    R4, S6
                                  pending summary with the summed dropped count
================================  ===========================================================  ==================

The RTL also carries assertions that every run evaluates: the equivalence table's
invariant on every clock, a pair's arrival seven cycles after its take from the FIFO
with at most two pairs ahead of it (which bounds the pixel latency at 10 cycles), the
credit count, the binning banks, the row aligner's read and write columns and the fold
returns.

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
                     insertion at the slow corner                            flop's clock, one SRAM
                                                                             clock pin behind two
                                                                             buffers of its own
cell census          each stage's cells by the step that added them, every   a copy with one cell
                     name in one class                                       renamed (run once)
latency-check        each pair sent within 10 cycles of its FIFO take while  twelve output credits
                     pix_ready stays high, over 30,720 pairs with stalls of
                     1 to 8 cycles
label-check          the labeler alone at one binned pixel per cycle, each   the W neighbour taken one
                     pixel decided in the next cycle, its labels and merges  pixel late
                     giving the 8-connected components of shapes and
                     random images
===================  ======================================================  ==========================

Coverage and mutants
--------------------

The runs reach 99.45% of the RTL's lines and 97.66% of its branches. Of the sign-off
command's mutants, 29 of 30 over all modules and 19 of 20 in control logic are caught.
Two survive, and neither can change an output:

* The tracker's state bit stuck at 1 in the clear of the new-track marks also clears
  them while the tracker idles. The only way out of idle is the start state, which
  clears them unconditionally, and nothing in either state reads them.
* The blob table's ``write_valid`` without reset can write the record in flight to its
  own address at the first clock of a core reset. After a core reset every record that
  is read belongs to a label allocated since, and each allocation writes a fresh record
  before any read, so the extra write is never seen.

Known gaps
----------

These are not tested by any run:

* A single lost pixel-output credit is not visible at the ports, because ten credits
  leave one spare over the nine-cycle credit loop. Two lost credits are.
* A sensor reset while held end flags or the overflow mark are pending.
* A dropped beat that carries ``sns_frame_start`` (the shadow-to-active copy on a
  dropped frame start, and the flag attached to the next beat).
* A lamp set becoming ready in the same cycle as a frame start.
* The frame count wrapping at 65,536.
* An absorbed ``x_min`` extreme in the third fold slot.
* The label release delayed beyond row y + 2 by an unfinished fold, which no case
  provokes.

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

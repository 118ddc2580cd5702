Design review of lamp_detector
==============================

The plan was reviewed before any design work, with only the requirements and the plan
as input. The review worked by reading and arithmetic alone. Concrete cases were
traced through the plan step by step, its budgets were recomputed, and a fault was
recorded only together with a case that shows it. The plan was then fixed, and a
second review of the fixed plan, made the same way, found S1 to S6. Specification of
lamp_detector and Interface of lamp_detector carry the fixes below.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A sensor reset alone in mid-line takes the Gray write pointer from 01110 to
       00000. Three bits change at once, so the core's synchronizer can catch a value
       never written and deliver old entries again. A 2 ns core reset pulse is missed
       by the sensor side about 45% of the time, leaving the write pointer at 23 while
       the read side restarts at 0.
     - A FIFO reset asserted in both domains whenever either reset was low. This fix
       was later replaced by that of S1.
     - resets run
   * - R2
     - high
     - With ``pix_ready`` low for 100 cycles at the end of a frame, the beat with the
       frame end is dropped. The last binned row never ends, and tracking starts only
       in the next frame, about 67,500 cycles late. A 721-line frame under a 1,081-line
       configuration fails the same way.
     - Overflow drops pixels but keeps flags. A frame closes at the first of its end
       flag, its configured last line or an unexpected frame start. A broken frame
       still sends its summary, and lamp boxes change only between frames.
     - overflow run, case broken
   * - R3
     - high
     - A core reset after a one-time configuration returns the registers to reset
       values, so all later frames have the wrong size and coefficients. Stale tracks
       in B2 flag a steady lamp one frame after a core reset, and random B2 contents
       mark lamps at power-up.
     - Configuration registers on the sensor side under the sensor reset, copied by
       the core at each frame start. A track-valid vector in flip-flops, cleared by a
       core reset, and B2 read only for valid tracks.
     - resets run, case config, four-state reset simulation
   * - R4
     - medium
     - With ``desc_ready`` low for 1.3 million cycles and 90 blobs per frame, the live
       mask is rebuilt at the next frame's end, and the remaining descriptors of the
       older frame are read against the newer frame's roots.
     - Descriptors still unsent when the next frame closes are dropped and counted in
       the summary. Tracking and folds come first on the blob table's ports. The
       storage of waiting summaries was later bounded by S6.
     - drops run
   * - R5
     - medium
     - Forty alternating lamps are flagged but only 32 boxes load. Eight lamps leave
       with a clear lamp bit, the set depends on track order, and nothing reports it.
     - The boxes are the 32 flagged tracks with the highest max-hold peak. Each
       flagged lamp is marked in its descriptor, and the summary counts the lamps left
       out.
     - case tracking
   * - R6
     - high
     - A blob record of box, full peak and area needs 79 bits against 64, and a
       saturated 12 x 12 lamp already needs 70. A track of 128 bits cannot hold a box
       and eight 20-bit peaks.
     - One 10-bit floating peak code in all tables and descriptors. The record is box,
       peak code and a saturating 14-bit area, and the track is box, flags and eight
       peak codes.
     - case codes
   * - R7
     - high
     - A merge made just before a gap in the binned stream is not applied to the stored
       N value. Two pixels later the stale N merges with a label that already shares
       its root, and one blob ends with two roots.
     - Each merge is applied to the stored NE, N and NW values on the next clock,
       whether a pixel is valid or not, so ``eq[eq[L]] = eq[L]`` holds on every clock.
     - case gaps, case random, invariant assertion in all runs
   * - R8
     - medium
     - After a 4-cycle stall, 11 pairs are in flight or buffered, and each pair then
       leaves 11 cycles after its FIFO exit for about 400 cycles with ``pix_ready``
       high.
     - Ten credits, with a pipeline of at most 9 cycles and a credit returned in one.
       The input FIFO absorbs stalls.
     - latency assertion in all runs, with random stalls of 1 to 8 cycles in case
       random
   * - R9
     - medium
     - The NE read at the last binned column returns data never written. A narrow frame
       after a wide one reads old labels at its edge, and binned row 0 reads the last
       row of the previous frame, so a stale label extends an old record.
     - The neighbour valid bits are masked for N, NE and NW on binned row 0, for NE at
       the last column and for NW at column 0.
     - case basic (blobs on all four edges, memories preloaded at random), case config (a
       wide frame, then a narrow one)
   * - R10
     - low
     - The throughput test assumed a FIFO never empty with ``pix_ready`` high, which
       never holds because the core drains faster than the sensor fills. A count over a
       whole line gives 1.979 or 1.981, so a correct design meets or misses 1.98 by
       chance.
     - Throughput is measured over a line that starts with a backlog, and whole
       1080p60 frames check that pixels out equal pixels in.
     - workload run
   * - R11
     - high
     - A clock root at the trunk junction leaves a 966 um met4 port net on the chip's
       buf_2 driver (1.14 ns). A root at the pin that drives the rise and about
       1,450 um of met5 sees 381 fF, 0.58 ns at the slow corner.
     - The root at the pin drives only the met4 rise. Each buffer of a first-level
       pair at the junction drives one met5 branch, and no trunk driver carries more
       than 0.3 pF.
     - trunk report after the clock tree, sign-off slew checks
   * - R12
     - high
     - A north row of A0 to A2, C0, C1 and the keep-out needs 2,665.5 um plus five gaps.
       Under the floorplan step's own utilization count the core is 2,874 um wide,
       which leaves 41.7 um gaps, under the 45 um needed, and less with fewer cells.
     - North row B0, B1, C0, C1, one gap fewer, and south row A0 to A3, B2, with gaps
       of about 52 and 72 um. Utilization is defined as the floorplan step and sign-off
       count it.
     - CI floorplan check
   * - R13
     - medium
     - With 16 entries filling at 0.495 per core cycle, two 15-cycle gaps of
       ``pix_ready`` in one line lose a beat, and the stored LPD line is then off by
       four pixels.
     - A stall budget of 24 cycles per line is stated at the interface, and overflow
       behaves as in R2.
     - overflow run (24 cycles without loss, 2 x 16 cycles with overflow)
   * - R14
     - high
     - Absorbed labels stay allocated to the frame end, so each U-shaped blob costs two
       labels. Sixty-five stacked U shapes need 130 labels, more than any capacity in the
       accepted range, and the real capacity is halved, to 48 blobs at a capacity of 96.
     - Labels are recycled. An absorbed label's record is folded into its root in the
       next even line and the label is freed at the end of the following binned row.
       Allocation comes from a free mask.
     - case capacity
   * - R15
     - medium
     - The sensor inputs are timed from the pin with a 1.0 ns minimum input delay, and
       the clock reaches the gated FIFO entries about 1.95 ns late at the slow corner.
       Hold fails by about 0.4 ns on all sensor inputs there.
     - An ungated capture register near the pins with a clock insertion of at most
       1.0 ns at the slow corner, and the FIFO entries written from it. Hold is
       repaired at both corners.
     - slow-corner hold in func mode on sns_* paths, at sign-off and after the clock
       tree
   * - S1
     - high
     - Under R1's scheme a sensor reset alone clears the FIFO read side asynchronously
       while the core runs. A pop can reach the credit counter but not the pipeline,
       so a credit is lost for good and every later line overflows.
     - A sensor reset no longer touches the FIFO pointers or entries, which drain in
       order while the sensor side drops beats until a frame start. A core reset
       clears the FIFO by a synchronized request and acknowledge, so no pointer
       changes asynchronously while the other side runs.
     - resets run, which drains a backlog at one pair per cycle after every reset, so
       a lost credit shows
   * - S2
     - high
     - The plan had no rule for a track whose lamp is dark in a frame, which is the
       case the block exists to detect. Dropping unmatched tracks restarts the history
       at every flash.
     - Unmatched tracks are kept with a zero peak and freed after eight consecutive
       misses. With no track free, a new blob replaces the unmatched track with the
       most misses, the lowest id first.
     - case tracking
   * - S3
     - medium
     - A frame end dropped on overflow and held for the next entry written waits
       through the whole blank, so the summary is late and the next good frame is
       damaged.
     - Held end flags are written as an entry without pixels as soon as the FIFO has
       room, never attached to a later line or frame.
     - overflow run
   * - S4
     - medium
     - Broken frames were tracked like good ones, which gave false alternation and
       sometimes left no blank to track in.
     - Broken frames skip matching and the history update, leave tracks and lamp boxes
       unchanged, and send only the summary with the broken flag.
     - case broken, overflow run
   * - S5
     - high
     - The 10-bit peak code had no formula, and the usual readings saturate at half of
       full scale. Both levels of a lamp alternating between 2.1 and 4.1 million then
       read alike, and it is not flagged.
     - The code decodes to (64 + m) x 2^e, truncated, with code 0 for sums up to 64,
       so the largest binned sum fits.
     - case codes, and case tracking, in which a lamp alternating between binned sums
       of about 4.1 and 2.1 million (codes 1021 and 960) is flagged at an alternation
       step of 61 and not at 64
   * - S6
     - medium
     - A summary that is always sent needs unbounded storage when ``desc_ready`` stays
       low for many frames.
     - One pending summary. A newer one replaces it and adds its dropped count,
       saturating, and the frame count shows the gap.
     - drops run

The runs named here are testbench runs, apart from the floorplan check in CI, the
trunk report, the four-state reset simulation and the sign-off timing and slew
checks.

Other results
-------------

The plan first placed all pins of a macro's read port on the face toward the logic
band. A few read-address bits (``addr1``) and the ``clk0`` pin of the 32x256 macros sit
on the far face instead. They are registered a cycle ahead, so only the text changed.

These parts of the plan were recomputed and found sound:

* the SRAM half-cycle read, with derated data 0.61 ns after the falling edge and about
  5 ns to spare,
* the labeler recurrence, about 8 ns of 13.33,
* the port budgets, which leave at least 5.6 ns inside the block on each port, and
  fast-corner hold on the core ports,
* the rule of one merge per decision in 8-connectivity,
* the tracking count, about 18,000 of 49,500 cycles at the planned capacity of 128 and
  about 10,300 at the capacity of 96,
* the pin counts per edge (104 west, 48 east, 86 south) and the routing tracks in the
  macro gaps,
* the met5 corridor of the clock trunks between the power straps,
* the static drop estimate, about 6 mV of 54.

Clock gates of release 1.1
--------------------------

Release 1.1 put more register groups behind clock gates, placed every gate at its
registers and copied the lamp set and lamp box gates in pairs (Specification of
lamp_detector, section Clock gates). That section was reviewed before the layout was
signed off, by one reviewer who had no part in it and got only the requirements and
the section. The review worked by reading and arithmetic alone, with a flop's
clock-to-output at the fast corner taken as 0.20 to 0.25 ns.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - high
     - The copy's bounds hold within one group only. The lamp set shifts from word to
       word, and a shift from a set flop in a group whose copy arrives at 0.30 ns to one
       in a group at 0.50 ns needs 0.31 ns of data delay at the fast corner with the
       derates, against a clock-to-output of 0.19 to 0.24 ns, so it fails hold by up to
       0.12 ns. The tracker's load of set word 0 and scan hops between copies race the
       same way.
     - No change to the structure. The section now says that the bounds do not replace
       the hold check: every path between copies of one gate and between gated and free
       registers is timed for hold at both corners by sign-off and repaired by the
       flow. The hold buffers into the lamp set's shift are counted apart: 69 in the
       release layout and 110 on a second placement seed.
     - sign-off slack (hold, both modes, both corners), make cell-census
   * - G2
     - medium
     - Within one group, a capture copy at 0.50 ns and a launch copy at 0.45 ns leave
       0.02 to 0.07 ns of hold slack at a clock-to-output of 0.20 to 0.25 ns, less the
       flop's hold time, so the two bounds alone do not guarantee hold. A pair whose
       two flops lie more than 300 um apart cannot be in a group within 300 um.
     - The section says the bounds keep the copy's hold cost small and stable, and hold
       itself is checked by sign-off on all 1,312 paths. Groups are formed from the
       pairs' midpoints, so both flops of a pair are always in one group.
     - sign-off slack, make clock-report, hold buffers into the lamp boxes in the cell
       census
   * - G3
     - high
     - Several groups have no reset term in their enable. If the descriptor queue's
       valid flags were behind the queue gate, a core reset with a word queued and
       ``desc_ready`` low would leave ``desc_valid`` high through the reset, and the
       flags would stay unknown at power-up.
     - No fault in the design: valid and occupancy flags and unit state stay on the
       free clock with an asynchronous reset, and the gated groups without a reset
       term hold data only. The section now states the reset style and this rule.
     - resets run (each reset alone in mid-traffic, an access in the first cycle after
       it), four-state reset simulation
   * - G4
     - medium
     - The deferred summary gate opens only on a deferral and the pending gate only on
       a finish or take. If the slots' occupancy lived in those groups, a taken summary
       would stay marked and be sent twice.
     - No fault in the design: the occupancy of both slots is on the free clock. The
       section says so.
     - drops run, the cases with stalls, the descriptor queue's enable assertion
   * - G5
     - medium
     - The equivalence gate opens on a table write, which is decided at the end of the
       label recurrence, and the mask gate's enable includes a merge, so both gates'
       enables add endpoints earlier than the flops' data on the block's critical loop.
     - The equivalence gate is unchanged since release 1.0. Gate enables are timed as
       clock-gating checks by sign-off, and the mask gate's enable meets them.
     - sign-off slack (gating checks)
   * - G6
     - medium
     - Nothing bounds the skew between a gated subtree and the free tree, and a gate at
       the middle of a group 1,200 um wide drives 600 um to its farthest register. The
       middle of a box can fall on a macro or in the keep-out.
     - The tree builder balances each gated subtree against the free tree, and the
       clock report gives the spread of all register arrivals. Detailed placement puts
       a gate on the nearest free site. Hold and setup between gated and free registers
       are sign-off's.
     - make clock-report, sign-off slack and clocks
   * - G7
     - medium
     - A sensor reset alone while a frame-start entry waits in the FIFO returns the
       active set to its reset values, and the core copies them for a frame sent under
       the programmed ones.
     - Not part of this change. Interface of lamp_detector, section Resets, specifies
       this outcome: that frame runs on the reset values and is broken.
     - resets run
   * - G8
     - low
     - The table gave 102 flops for the sixteen FIFO entries, and its rows summed to
       6,668, not 8,198.
     - Each row gives its total (1,632 for the entries).
     - --
   * - G9
     - low
     - The 84% share of active cycles was the sensor side's. A frame holds 1,036,800
       pairs in 1,250,000 core cycles, 83%.
     - The section gives the core's share.
     - --
   * - G10
     - low
     - The paragraph on ``buf_16`` mixed measured figures into the specification, and
       ``buf_16``'s unequal rise and fall bear on the SRAM reads' half cycle and on the
       gates' latch phase.
     - The figures moved to the run record. The section says that pulse widths and both
       edges are timed by sign-off.
     - sign-off slack (pulse width, both edges)
   * - G11
     - low
     - The table did not say which enables are exact; "no hold multiplexer" did not hold
       for groups with several conditions; a placement result stood as a rule; the span
       was measured two ways.
     - A column gives each enable's kind, the text says the load condition's
       multiplexer goes, the result was dropped, and spans are width plus height
       throughout.
     - --

The review found sound the scan shift through gated flops (every gated flop shifts on
every shift clock with ``scan_en`` at the gates' test enable, and no stale enable
survives into the first functional edge), the release of a reset through a gate held
open, the copy's unshared path ending at the shared leaf, and the flop counts once G8
was fixed.

Release 1.2 change and ECO
--------------------------

The frame summary's ``replaced`` field and the plan of the ECO that puts it into the
release 1.1 layout (Specification of lamp_detector, section Release 1.2 ECO) were
reviewed before the ECO was run to sign-off, by one reviewer who had no part in them
and got only the requirements, the interface's sections Tracking and Descriptors, the
plan and the RTL change. The review worked by reading alone. It found the RTL change
right in the six cases it traced: a scene change into full tracks, a broken frame
closed during tracking, a summary replaced while the queue is full, a core reset during
tracking, the new flops' gate and chain, and hold on the new paths. Its faults were in
the plan and one sentence of the interface.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - The probe hit (the tracker in NEW_PROBE_CHECK with the miss count at the level)
       is true in about 2 of the 8,192 patterns, and the new increment (the hit while
       ``replaced`` is below 31) differs from it only where the count is 31, which no
       pattern is likely to reach. Both would then share a signature, the patch would
       reuse the layout's hit net, and the copied counter would wrap at 32 instead of
       holding 31.
     - A signature with fewer than 64 ones or zeros is never matched, so the walk copies
       such logic from the new netlist. The patch grew from 42 to 43 gates, the hit now
       copied with its saturation. Sign-off's equivalence check proves the layout
       against the new netlist.
     - sign-off equiv and rtl on the ECO layout; the patched testbench's saturated
       scene change (31) in gate simulation
   * - E2
     - medium
     - Two new flops join chains whose nearest flop stands 300 to 380 um away. The flop
       ahead of the join then drives its functional logic and the long scan link from
       one pin. The first ECO layout broke the 1.0 ns slew limit there (1.25 ns on a
       labeler flop's output), which the stage had not seen.
     - A link over 100 um gets a buffer at each end, beside the flop that drives it,
       and the stage fails on any slew or load miss after its final extraction.
     - sign-off electrical; the stage's limit check
   * - E3
     - medium
     - Rerouted nets, a clock leaf among them, move the timing of start endpoints that
       the stage never looks at, since it checked only register inputs on touched nets.
     - Each round also takes every endpoint of the block with a hold miss. Start cells
       keep their places and sizes, so a miss there gets a delay cell, a new cell.
       Setup and hold of every endpoint are sign-off's.
     - sign-off slack, both modes and corners; the stage's worst slack per round
   * - E4
     - low
     - The plan did not say at which corners and in which mode the stage checks hold.
     - The stage times the flow's constraints, which leave ``scan_en`` free, at both
       corners, and takes the worse, so shift links are checked too. The plan says so.
     - sign-off slack (shift mode); scan shift simulation on the ECO netlist
   * - E5
     - medium
     - The estimate counted fill under the new cells as removed and added cells.
     - Sign-off's frozen placement does not count fill, and the first ECO layout showed
       it: its only changes were the ten removed gates. The estimate now counts logic
       and repair cells alone.
     - sign-off frozen and goals on the ECO layout
   * - E6
     - low
     - A count above 0 does not always mean that the capacity limited tracking: a new
       blob that takes over a track at its seventh miss gives the same tracks as a free
       track would have, since that track expires in the same frame.
     - The interface says that a count above 0 means every track was in use when a new
       blob came, and that such a takeover counts.
     - --
   * - E7
     - low
     - The chain lengths that the scan shift simulation reads were not said to follow
       the ECO.
     - No fault: the scan checks trace every chain from the netlist they are given, so
       the ECO netlist's lengths are read from it.
     - scan shift simulation and layout check on the ECO layout

Release 1.3 respin
------------------

The changes of release 1.3 that alter the architecture (the spare cells, the sensor
FIFO's and configuration registers' falling-edge writes and the flow's reservation of
the trunks' clearance, Specification of lamp_detector, sections Spare cells, Clock
structure and Modes and test) were reviewed by one reviewer who had no part in them and
got only the requirements, those sections with their estimates, the locked limits and
the sign-off configuration. The review worked by reading and arithmetic on the plan and
on a development layout (commit 4ae0a85). It worked six cases: a metal-only change of
release 1.2's size in the tracker, the spare flops against the chain rule and shift,
the spares under sign-off's structural checks, hold and setup of the half-cycle writes
with the capture insertion, area and power against the goals, and the trunk
reservation at the crowded macro pins and channel mouths.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - high
     - Release 1.2's change touched 15 registers within 40 um of (2150, 630). Only two
       groups lay within 140 um of any of them, 17 cells short of the 65 that the change
       needs, and the next two groups stood 154 to 195 um away. The plan counted a
       unit's spares within reach of any of its registers, so the tracker reported 11
       whole groups, and the blob table's three counted groups lay 347 to 556 um apart.
     - A unit is held to a whole change within reach of one register, counted at that
       register alone, and the frame summary's registers are held as a unit of their
       own. The plan grew from 22 to 29 groups. At the summary's registers a whole
       change now lies within reach of 66 of its 104 register places on the final
       layout. A change elsewhere in a large unit still takes legs beyond the reach,
       with spare buffers, as the specification says.
     - make spare-report (the rule, per unit), in CI and make signoff
   * - T2
     - medium
     - The spare flops are ``sdfxtp_1`` on the free ``core_clk`` tree. A register that
       the core reset clears (1,222 of them) has no spare twin, and a synchronous
       stand-in would keep a write enable through the first edge of a reset, against
       the rule that no SRAM is written in reset. The sensor domain's units were held
       to 5 spare flops that they cannot use, and a gated register's replacement needs
       its gate's enable, which the count left out.
     - One flop of each group is an ``sdfrtp_1`` with RESET_B on the tie's HI. The
       sensor FIFO and the configuration registers are held to gates alone. The
       specification states how a replacement of a gated register takes its clock or
       its enable.
     - make spare-report (RESET_B on the tie, the sensor units' rule)
   * - T3
     - medium
     - A change that uses spares disconnects their ties and loads their outputs, and
       the spare report then fails on every used spare, so make signoff of that change
       would fail.
     - None in release 1.3, which uses no spare. The specification gives the rule for
       the next change: it lists its used spares beside the plan, and the report checks
       those as connected and counts only the others as free.
     - release 1.4: make spare-report on the ECO layout with its list, and
       spare-report-broken-used
   * - T4
     - medium
     - The only ECO stage, release 1.2's, adds and removes cells and takes the fill out,
       each of which a frozen base-layer table rejects. A metal-only change had no
       procedure.
     - The specification gives the procedure (section Spare cells, A metal-only
       change): spares only, dead logic left in place, no resizing, hold and slew from
       spare buffers, fill kept, and its own frozen table.
     - release 1.4: the metal-only stage and the ECO sign-off run
   * - T5
     - low
     - The plan quoted 1.79 pF as the tie's LO capacitance limit, which is its HI limit.
       LO allows 1.921 pF at the slow corner.
     - Corrected. The tie net carries about 0.12 pF.
     - sign-off electrical
   * - T6
     - low
     - The crossing section said that the active set changes before its frame-start
       entry is written. Both are now written on the same falling edge.
     - Reworded. The bound holds: the write pointer moves half a sensor cycle later,
       and the core copies the set at least two core cycles after that.
     - sign-off crossings; the testbench's configuration runs

Checked and found sound by the review: the spare counts, the mapping of release 1.2's
cells onto the kinds and the reach arithmetic; the tie nets' load, with no timing arc
and no fanout limit; the spares' open outputs, which make no unconstrained endpoint,
and their flops' data pins, which are constrained; equivalence with the spare flops
seen only through the scan inputs; the chain lengths and the falling-edge-first order,
with about 1.5 ns of the 3.2 ns budget used on the longest scan input route and about
15 ns on the link from falling- to rising-edge flops; hold half a cycle away at the FIFO
entries and configuration registers, about 12 ns of setup from the capture register
and 8 ns from the write enable to the gates on the inverted clock, and no glitch on
the gated inverted clock; the capture insertion 16 ps under its 1.0 ns bound; the
crossing of the entries, about 23 ns beyond its bound; area and power under the goals;
and the trunk reservation, which costs only the one track beside each trunk that the
rule needs anyway, with the ``core_clk`` rise taking three of about 78 tracks in the A2
and A3 gap. A trunk that lands between one and two spacings from a fixed shape, such as
a strap or a macro pin, can only stop the flow, not be repaired by it.

Release 1.4 metal-only change
-----------------------------

The lamp set's age and its metal-only change on the release 1.3 layout (Interface of
lamp_detector, section Lamp set age, and Specification of lamp_detector, section
Release 1.4 metal-only change) were reviewed by one reviewer who had no part in them.
The reviewer got the requirements, the interface's rule and the ECO plan of a
development layout of the change: the cells by kind, the chosen spares, the legs, the
changed nets, the bindings, the reset connections, the frozen table and goals, and the
stage's timing log. The review traced the rule through the RTL cycle by cycle,
enumerated the spare gates against the RTL over every state and input, and read the
1.3 and ECO layouts with small scripts. It worked five cases: the rule where it meets
other requests, the spares against reach, slew, hold and the reset's recovery and
removal, the frozen table against what the change touches, equivalence and scan with
spare flops in the new registers' place, and antennas with met4 and met5 kept.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - medium
     - A frame whose last folds the next frame's first binned pixel cuts short closes
       tracked in the RTL, and is broken only when its resolve aborts later. The model
       counted it as broken, so three broken frames and such a frame expired the set
       in the model and not in the RTL.
     - The interface states that such a frame counts as closed tracked for the set's
       age, since its cause is known only after the next frame has started, and the
       model counts it so. The RTL is unchanged.
     - the model's test of the cut frame; the expiry case's frames 27 to 32 in the
       broken run, which fail on an RTL that counts the cut frame as broken
   * - E2
     - medium
     - Four changed nets were over the reach, three of them over the 0.9 ns slew budget
       at the slow corner though under the 1.0 ns limit, among them the branch from the
       binner's close to the copy of its register (0.985 ns), where no spare buffer
       lies within 140 um.
     - The stage holds every net that a spare drives to 0.9 ns and buffers the others
       in the next round. A branch from a cell of the start is held to the Liberty and
       SDC limit.
     - the stage's finish log; the release record's table of the changed nets
   * - E3
     - medium
     - The stage's evidence held no rule deck check of the final layout, and an earlier
       layout of the change had failed mcon length and spacing and met1 spacing at new
       contacts beside the anchor pins that it routed from.
     - The stage no longer hides any of the start's shapes: the router starts each
       extended net from its own wires.
     - sign-off drc and routing on the ECO layout
   * - E4
     - low
     - The pending row for the frozen li1 item called it a fault of the command and gave
       no figure. The check reports real li1 pads and is coarse, not wrong.
     - The row states the check's limit, the contacts' pads inside their pins' li1 and
       the mask comparison that finds li1 unchanged.
     - make gds-layers
   * - E5
     - low
     - An extended net said to keep its wires was partly drawn again: about 314 um of a
       core reset net's 570 um.
     - The specification says that the router starts from an extended net's wires and
       may draw parts of them again on met1 to met3, and the release record gives the
       wire of each changed net before and after.
     - the release record
   * - E6
     - low
     - Equivalence runs with scan_en low and leaves the scan outputs uncompared, so the
       spare flops' chains, their captures in test and the two flops without reset
       rest on other checks.
     - The ECO's part of make signoff runs the scan shift through every chain and the
       four-state run on the ECO netlist, and the sign-off's gate-level runs play the
       broken run with the expiry case on it.
     - make signoff: scan-sim, xcheck; sign-off gatesim

Checked and found sound by the review: the rule at the fourth broken close with a frame
start that takes a set, through a tracking that runs over four broken frames, at a
core reset in mid-count and at a sensor reset that breaks the open frame; the spare
gates against the RTL over all 128 states and inputs; setup on the changed pins (2.2 ns
and more at the slow corner), hold (0.159 ns and more at the fast corner), and the six
reset flops' recovery (9.46 ns and more) and removal (0.60 ns and more); the frozen
table against the layout, with no clock net gaining a load, every used input off its
tie and every free one on it; the chains' order and lengths; and no antenna marker on
the new legs. The review did not judge the antenna ratios of the longest met3 legs,
which only the sign-off's antenna item shows.

Release 1.5 mends
-----------------

The three mends of release 1.5 (the fold order of a recycled label, the blob table's
issue register under the core reset, and the configuration copy against a sensor
reset) were reviewed by one reviewer who had no part in them. The reviewer got the
requirements and the changed sections of the plan: the specification's Input FIFO,
Frames, Label recycling and capacity, Blob table, Clocks and resets, Resets and Clock
gates, and the interface's Sensor stream, Configuration beats, Frames and Resets. The
review worked sensor reset pulses at every phase of both clocks, a frame-start beat
sampled just before the reset, two resets close together, a sensor reset around a
core reset and at power-up, a frame-start entry held at the FIFO head by
``pix_ready``, pointer wrap and a full FIFO, labels recycled, merged and folded in one
run, and reset pulses with and without a clock edge.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - high
     - The plan did not say which reset the core samples. With the port's reset, a
       2 ns pulse between two ``core_clk`` edges is never seen, and a frame-start
       entry written just before it runs on the old set. With the sensor domain's
       synchronized reset, the count's last pointer sample came only 0.27 ns after
       the last move before the reset, once each crossing takes its full core cycle.
     - The core samples the synchronized reset, which lasts at least a sensor cycle,
       and the count loads for one cycle more, so its last sample stands about 13.6 ns
       after the last move before the reset and 13.9 ns before the first move after
       it. The specification derives both margins.
     - Specification, section Clocks and resets; the resets run's sensor resets at a
       waiting frame start (make gate-assertions)
   * - M2
     - high
     - The plan did not say that the count is cleared by the core reset and the FIFO
       clear. Loaded from stale pointers around a core reset, it would make the first
       frames after the clear run on the reset values, and at power-up it would load
       from pointers that have no reset.
     - No fault of the RTL: the core reset and the clear set the count to zero, and no
       entry is read before the clear. The specification now says so.
     - the four-state run (make xcheck); the resets run
   * - M3
     - medium
     - A frame that opens a few ``core_clk`` cycles after ``sns_rst_n`` falls, before
       the core sees the reset, runs on the set that was active, where the interface
       promised the reset values.
     - The interface gives the window: a frame that opens within three ``core_clk``
       periods after ``sns_rst_n`` falls may still run on the set that was active.
     - Interface of lamp_detector, section Resets; no run checks which set such a
       frame uses (Test plan of lamp_detector, known gaps)
   * - M4
     - medium
     - A fold of a closed frame could wait for, and then combine into, the next frame's
       fresh record if the next frame labelled into the same bank.
     - No fault: folds run after a close only for a frame that closes tracked, and the
       next frame then labels into the other bank; an untracked close clears the fold
       slots at once, and a cut-short resolve clears them when it aborts.
     - the broken case's cut-short resolve; the codes case's recycled labels
   * - M5
     - low
     - The stages' hold assertion would fail at the two reset edges, when the open gate
       loads the cleared issue register.
     - No fault: every gate's assertion is disabled while its reset is applied. The
       specification now says so.
     - make gate-assertions
   * - M6
     - low
     - A frame-start entry held at the FIFO head while the FIFO fills lets the next
       frame's frame-start beat be dropped, and that beat still loads the active set,
       which can change during the held frame's copy, or before it, so that the held
       frame runs on the next frame's set. The held frame has then lost beats of its
       own on the full FIFO and is broken.
     - Fixed in release 1.6. The active set loads only as a frame-start entry is
       written, and the writer writes no frame start while its synchronized read
       pointer shows the previous frame-start entry in the FIFO; such a beat is
       dropped and its frame start held. The specification derives the set's still
       time around each copy. From release 1.7 the sensor reset clears that flag and a
       beat sampled in the reset loads nothing (Specification of lamp_detector, section
       Clocks and resets).
     - the overflow run's held-start trials (eight clock phases); the model's dropped
       frame start

Checked and found sound by the review: the first entry after the release arrives after
the count stops loading; a configuration write after the release takes effect at the
next frame start; two sensor resets close together; the copy of a frame that lost no
beats comes at least 26.8 ns after the active set changes; pointer wrap and a full
FIFO; the stages after reset pulses with and without an edge and with a metastable
release; a recycled label allocated and absorbed in its first run; the last run of a
frame with the resolver's folds; and the fold budget, since folds wait only in binned
rows. The review also asked for a sentence on beats sampled in the sensor reset,
which the specification's Resets section now gives.

Specification of lamp_detector
==============================

The block ``lamp_detector`` takes the split-pixel stream of one 1080p60 camera input.
It merges the large-photodiode (LPD) and small-photodiode (SPD) sample of each pixel
into one 20-bit HDR value, marks the pixels that belong to flickering lamps, and
reports each bright blob of a frame as a 64-bit descriptor. It runs at 75 MHz in
sky130hd with about 38,700 standard cells and nine SRAM macros. The chip has two
camera inputs and holds one instance of the same layout for each.

The block is hardened flat as one level. A partition would cut the labeler's
one-cycle recurrence at a boundary and would save no run time at this size.
Behaviour at the ports and registers is specified in Interface of lamp_detector and
is not repeated here.

Units
-----

Data flows from the sensor pins on the west edge to the pixel pins on the east edge.
The sensor side captures each beat on ``sns_clk`` and writes it into an asynchronous
FIFO, and everything behind the FIFO runs on ``core_clk``. The pixel path merges,
classifies and bins two pixels per cycle and does not stall. The blob path labels
the binned stream in one pass and keeps a record for each blob. When a frame closes,
the tracker matches its blobs to tracks during the vertical blank and chooses the
lamp boxes that the pixel path marks in the next frame.

.. list-table::
   :header-rows: 1
   :widths: 20 12 48 20

   * - Unit
     - Clock
     - Function
     - Storage
   * - sensor_fifo
     - both
     - Capture register next to the pins, then an asynchronous FIFO of 16 entries of
       four pixels with their flags. The read side unpacks each entry into two pixel
       pairs.
     - flip-flops
   * - config_regs
     - sns_clk
     - Decodes configuration beats into the shadow set, which becomes the active set
       as the next frame-start entry is written into the FIFO.
     - flip-flops
   * - row_aligner
     - core_clk
     - Delays the LPD samples by one line to meet the SPD samples of the next sensor
       line.
     - A0 to A2
   * - merge_lane (two)
     - core_clk
     - Black level, exposure-ratio scaling of the SPD sample and the blend across the
       knee to 20 bits, one pixel per lane.
     - registers
   * - pixel_classifier
     - core_clk
     - Flags saturated and pulsed pixels.
     -
   * - binner
     - core_clk
     - Sums 2 x 2 merged values and ORs their flags. Even lines store the pair sums
       and odd lines complete them.
     - B0, B1
   * - lamp_marker
     - core_clk
     - Sets the lamp bit of pixels inside the active lamp boxes.
     - flip-flops
   * - pixel_output
     - core_clk
     - Output buffer on valid/ready that returns a credit to the FIFO read for each
       pair sent.
     - flip-flops
   * - labeler
     - core_clk
     - Labels binned pixels in raster order with 8-connectivity, one decision per
       cycle, using an equivalence table and label recycling.
     - A3, flip-flops
   * - blob_table
     - core_clk
     - Bounding box, peak and area for each label, updated by read-modify-write and
       double-buffered by frame.
     - C0, C1
   * - frame_resolver
     - core_clk
     - Folds the records of absorbed labels into their roots and builds the live-blob
       mask.
     - flip-flops
   * - tracker
     - core_clk
     - Matches blobs to tracks, keeps eight peak codes per track, flags alternating
       lamps and chooses the lamp boxes.
     - B2, flip-flops
   * - descriptor_output
     - core_clk
     - Sends the blob descriptors and the frame summary on valid/ready.
     - 4-entry queue

Binned coordinates are 10 bits each (960 x 540 at full size). The frame size comes
from the configuration of each frame, up to 1920 x 1080.

Pixel path
----------

Input FIFO
~~~~~~~~~~

The sensor cannot be stalled, so each beat is caught in an ungated capture register
next to the west pins and written into the FIFO from there. An entry holds four LPD
and four SPD samples (96 bits), the four frame and line flags, a bit that marks an
entry without pixels and an overflow mark. An entry without pixels carries end flags
held over from a dropped beat. Configuration beats are decoded before the FIFO and
never enter it.

The pointers are 5-bit Gray counters, and each crosses to the other domain through a
two-flop synchronizer (``sync_2ff``). The core reads an entry only after the write
pointer has passed its synchronizer, and reads the storage directly under that
pointer. Each entry gives two pixel pairs to the pixel path.

When the writer sees the FIFO full, the beat's pixels are dropped and the overflow
mark is set on the next entry written. The core sets the frame's sticky overflow flag
when it takes a marked entry inside an open frame. Start flags of a dropped beat are
held for the next pixel beat written. End flags are held and written as an entry
without pixels as soon as there is room, ahead of any later beat, so that the frame
closes on time and the next frame is not damaged (Interface of lamp_detector, section
Frames, overflow and broken frames). A beat that arrives in the cycle in which that
entry is written is dropped in turn, and its flags are held.

The writer keeps the pointer of the last frame-start entry it wrote and a flag that
stays high while its synchronized read pointer shows that entry still in the FIFO. A
beat that would write another frame start, its own or a held one, is dropped while the
flag is high, as on a full FIFO, and so are the beats behind it, whose frame start
stays held. The flag falls at the ``sns_clk`` edge after the synchronized read pointer
has passed the entry, so the next frame start can be written at a falling edge 2.5 to 4
sensor cycles after the entry has left the FIFO, one cycle more where the first
synchronizer stage goes metastable. The flag also falls while the write side is in
reset. The active configuration set loads as an entry that carries a frame start is
written (section Clocks and resets). A frame needs at least 17
beats for its start entry to have left before the next frame start when no beat is
dropped, since the writer sees the FIFO full until it does, and legal frames have 20.

Depth and stall budget
~~~~~~~~~~~~~~~~~~~~~~

Within a line the sensor writes one entry per ``sns_clk`` cycle, which is
37.125 / 75 = 0.495 entries per core cycle, and the core reads at most 0.5. A backlog
built in a line therefore shrinks by only 0.005 entries per cycle, or under five
entries over the 970 active cycles of a 1080p60 line. The ready-low cycles of one line
add up, and the backlog clears in the horizontal blank of 141 core cycles.

Of the 16 entries, the two pointer synchronizers hide about four from the writer.
Those are the entries that wait for the write pointer to reach the core side, and the
entries already read whose read pointer has not yet reached the sensor side, each for
two to three cycles of its clock. The remaining 12 entries fill in
12 / 0.495 = 24 core cycles of ``pix_ready`` low, which is the stall budget per line
stated in Interface of lamp_detector, section Pixel port. On the RTL at the 1080p60
raster, 25 cycles of ``pix_ready`` low in one line lose no beat and 26 overflow, so the
stated budget keeps one cycle in reserve. Two stalls of 16 cycles in one line
overflow.

Merge, classification and binning
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Output line r is made from the LPD samples of sensor line r and the SPD samples of
sensor line r + 1, so a sensor frame has one line more than its output frame. The
row aligner keeps the LPD pair of each pair column of the previous sensor line in
A0 to A2, 24 bits at each of 960 addresses. At pair column c it reads the stored pair
on port 1 one cycle before it writes the new pair on port 0, so read and write never
meet on one address. Beyond the length of the previous line the aligner reads nothing
and passes an LPD pair of 0, so an address that the frame has not written is never
read.

The two merge lanes each take one pixel of the pair and compute the merged value, and
the classifier derives the saturated and pulsed flags, by the formulas of Interface
of lamp_detector, section Pixel processing. The stage count of the lanes is left to
the RTL within the latency below.

A pair covers one binned column. On an even output line the binner writes the
pair's sum (21 bits) and flags to B0 or B1, chosen by the parity of the binned column,
because 960 sums do not fit in one 512-word macro. On the odd line it reads the stored
value back, adds the new pair and passes the 22-bit sum, the flags and the foreground
decision to the labeler. Beyond the length of the even line the stored sum and flags
are taken as 0 instead of being read. A line either writes or reads each address once,
so only port 0 of B0 and B1 is used. Odd lines give one binned pixel per cycle and even
lines give none.

Lamp marking and output
~~~~~~~~~~~~~~~~~~~~~~~

The lamp marker holds the 32 active lamp boxes in flip-flops. Both pixels of a pair
fall in one binned column, so one set of 32 box compares serves the pair. The active
set is loaded from the tracker's next set when a frame's first entry leaves the FIFO.

The pixel path has no back-pressure inside. A pair leaves the FIFO only when the
output buffer holds a credit for it. With ``pix_ready`` high and no pair waiting ahead
of it, a pair is presented with ``pix_valid`` 8 cycles after it was taken from the
FIFO, and its credit returns to the FIFO read in the cycle after it is sent, so the
credit loop is 9 cycles long. Nine credits would sustain one pair per cycle. The block
has ten credits and an output buffer of 10 pairs. Since pairs in flight and buffered
never exceed 10, with ``pix_ready`` high a pair is presented at most 10 cycles after
it left the FIFO, also right after a stall. The latency check of the test plan
measures at most 9 cycles with ten credits, 10 with eleven and 11 with twelve, which
then hold each pair past the bound after a stall until the next bubble.

Frames
~~~~~~

The pixel path opens a frame on an entry with a frame start and closes it by the
rules of Interface of lamp_detector, section Frames, overflow and broken frames. It
counts lines and pixel entries against the frame's configuration, and tells the blob
path when the frame closes and whether it lost beats, closed on a new frame start or
had a wrong size. The blob path adds the causes that depend on the folds and the
tracking of the previous frame (section Blob table).

A frame-start entry waits at the head of the FIFO until the previous frame's close has
left the pixel pipeline, whatever kind of close it was. The configuration copy and the
lamp set are taken when the entry then leaves the FIFO, so they never change under a
pair of the previous frame.

Blob path
---------

Labeler
~~~~~~~

The labeler decides one binned pixel per cycle. The label of binned pixel x depends
on the label of x - 1, decided the cycle before, and this loop is the critical
recurrence of the block. Its other inputs are prepared ahead. The label row A3 holds
a valid bit and a 7-bit label for each of the 960 binned columns of the row above.
Port 1 reads the row above into a window of five entries, up to four columns ahead of
the pixel, and each label is translated to its root through the equivalence table as
it arrives. N and NE are the first two entries of the window, and NW is kept from the
column before. Columns beyond the length of the row above read as background.

In the decision cycle the neighbour roots are corrected for the merge of the cycle
before. The pixel takes the smallest root among its valid neighbours, or a new label,
and at most one merge is recorded. When N is foreground it already shares a root with
NW and NE, and W shares one with NW when both are foreground, so the only merge possible is between the
root of W or NW and the root of NE. The decision is written to A3 on port 0 and sent
to the blob table.

The equivalence table holds one root pointer per label in flip-flops (96 x 7 bits). A
merge rewrites in the same cycle all entries that point to the absorbed root, so
``eq[eq[L]] = eq[L]`` holds on every clock and a translation needs one lookup. The
binned stream has gaps whenever the FIFO runs empty, about ten times a line. Each
merge is therefore also applied to the stored NE, N and NW values on the next clock,
whether a pixel is valid then or not, because a stale N value could otherwise merge
two labels that already share a root and leave one blob with two roots.

A3 is not cleared between rows or frames. The neighbour valid bits are masked instead:
N, NE and NW on binned row 0, NE at the last column, and NW at column 0.

Label recycling and capacity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The capacity is 96 labels (section Sizing). Labels are recycled within the frame, so
that a blob whose parts merge late (a U shape) does not keep two labels to the end of
the frame.

A label absorbed in binned row y can still be read from A3 during row y + 1, where it
translates to its root. Its record is folded into the root's record in the blob
table's free cycles, which come during row y + 1 between runs and at the latest in the
even line that follows row y, when the table is otherwise idle. A fold into a root
whose first run is still being gathered waits for that run's write (section Blob
table). The fold engine has
three slots, so up to three folds are in flight at once. At most 95 labels can be
absorbed in a row, and a fold takes about 3 cycles, so the folds need at most about
285 of the roughly 1,100 cycles of the even line. The label returns to the free mask
at the end of binned row y + 1 only if its fold is done. Otherwise it returns at a
later row end, which only contrived patterns cause.

New labels come from the free mask through a find-next-set encoder, lowest first. The
capacity therefore counts blobs alive at the same time, not labels used in the frame.
When no label is free, the pixel stays unlabeled and the frame summary counts it.

Blob table
~~~~~~~~~~

Each foreground binned pixel updates the record of its label by a read-modify-write,
reading on port 1 and writing on port 0 of C0 and C1, which hold 64 bits across the
pair. A run of consecutive pixels with one label is gathered into one record update.
The update pipeline forwards a record that is still being written, so two updates of
one label in consecutive cycles see each other and no read meets a write of the same
address. A newly allocated label starts from a fresh record instead of the read data,
so the table is never cleared. Area adds saturate at 16,383.

The fresh record is written when the label's first run ends, and until then a recycled
label's stored record is still that of its earlier use. A fold read or update of that
address therefore waits while the labeler's run register holds the fresh record. The
fold then combines into the fresh record, and the fresh write never replaces a record
that a fold has combined into. Tracking and descriptor reads use the other bank and
never meet such a record.

The address is the bank parity followed by the label. Labeling writes one bank while
tracking and the descriptor output read the previous tracked frame from the other.
The parity flips when a frame opens only if the frame before it was tracked, so a new
frame never labels into a bank that is still being read. On the blob table's ports,
labeling comes first during binned rows, then folds, then tracking, then descriptor
reads.

At frame close the frame resolver folds the absorbed labels of the last binned rows,
which have no even line after them, and builds the live-blob mask, the roots among the
allocated labels. The labeler's state (equivalence table and label masks) is cleared
when these folds finish, not when the next frame opens. If the next frame's first
binned pixel arrives before then, the resolve is cut short and the closed frame is
reported broken. A frame that closes while the resolver is still busy is broken too.
Interface of lamp_detector, section Frames, overflow and broken frames, gives both
outcomes. The tracker and the descriptor output walk the live mask with the
find-next-set encoder. Should the walk take too many cycles, the mask can be compacted
in one pass by the parallel bit gather described in Advanced Bit Manipulation
Instructions, section 3.2.

Tracker
~~~~~~~

Tracking runs in the blank after each frame that is not broken, by the rules of
Interface of lamp_detector, section Tracking. A track is four 32-bit words of B2. A
96-bit track-valid vector in flip-flops, cleared by a core reset, says which tracks
are real, so B2 needs no reset and is read only for valid tracks. A new track's four
words are written before its valid bit is set.

A track whose blob is missing in a frame is kept, enters a zero peak and counts a
miss, and is freed at the eighth consecutive miss. The history of a lamp thus survives
the dark half of its flicker, which is the case the block exists to detect. When no
track is free, a new blob takes the unclaimed track with the most misses, the lowest
id first among equals. Miss counts are kept only in B2. Matching notes which miss
counts the unclaimed tracks have, and a replacement reads B2 one track at a time,
starting at the highest miss count that some unclaimed track has.

Once a blob's track and lamp flag are known, the track id, the lamp bit and the area
code are written over the area field of the blob's record in the blob table, and the
descriptor output reads them from there.

The next lamp set is built during the history pass as a sorted list of the max-hold
peak and track id of the 32 flagged tracks with the highest max-hold peak. After the
history pass the 32 boxes are fetched from B2 into the set, which takes about 66
cycles. A set that no frame start has taken yet is overwritten by the fetch, so
``lamp_set_ready`` is low while it is replaced. The set replaces the active set at the
next frame start. A broken frame skips matching and the history update, leaves tracks
and lamp boxes as they are, and sends only its summary with the broken flag.

Matching compares one blob with one track per cycle. The blob's record is read from
the blob table while the track's box stays in a register, so 96 valid tracks against
96 live blobs take 96 x 96 = 9,216 cycles. Folds of the last binned rows take about
300 cycles, and the history update, with four words read and four written per track,
about 770. Tracking therefore takes about 10,300 cycles, and 96 descriptors add about
100 with ``desc_ready`` high. On the RTL the workload run measures 12,399 cycles from
the last pixel handshake to the summary for a frame of 96 live blobs behind 96 valid
tracks. The bound is 49,500 cycles. The vertical blank at 1080p60 lasts about 48,900
cycles, about 3.9 times the measured figure. At a capacity of 128, with the tracks
spread over all miss counts, tracking is bounded at about 28,600 cycles.

Descriptors
~~~~~~~~~~~

After tracking, the descriptor output walks the live mask in ascending label order,
reads each record from the frame's bank in cycles that the blob table has free, and
then adds the summary. A 4-entry queue drives ``desc_data``. Descriptors may run into
the next frame, and those still unsent when the next frame closes are dropped and
counted, before their bank is written again.

Summaries leave through one pending register, so storage stays bounded however long
``desc_ready`` stays low. A newer summary replaces a pending one and adds the older
dropped count to its own, by the rule of Interface of lamp_detector, section
Descriptors. The summary of a broken frame that closes while the previous frame is
tracked waits in one deferred slot, behind the tracked frame's summary, so that
summaries leave in frame order.

Record formats
~~~~~~~~~~~~~~

Peaks are kept as the 10-bit code of Interface of lamp_detector, section Peak code, in
all tables and in the descriptor, so the model and the RTL round alike. The code
decodes to (64 + m) x 2^e, truncated, with code 0 for sums up to 64. The largest
binned sum, 4 x (2^20 - 1) = 4,194,300, gives e = 15 and m = 63, which is code 1023.
The full range therefore fits, and one code step is at most 1/64 of the value.

=====================  ========  ==============================================================
Word                   Bits      Fields
=====================  ========  ==============================================================
blob record (C0, C1)   64        box (4 x 10), peak code (10), area (14, saturating)
record after tracking  64        box (40), peak code (10), track id (7), lamp bit (1),
                                 area code (6)
track (B2)             4 x 32    box (40), flags with miss count and lamp flag (8),
                                 eight peak codes (80)
descriptor             64        Interface of lamp_detector, section Descriptors
frame summary          64        Interface of lamp_detector, section Descriptors
=====================  ========  ==============================================================

Memories
--------

Each macro is reached through a wrapper (``sram_8x1024``, ``sram_32x512``,
``sram_32x512_single``, ``sram_32x256``). Port 0 is read-write and port 1 read-only.

=========  ==================================  ======================================================
Macro      Kit cell                            Use
=========  ==================================  ======================================================
A0 to A2   sky130_sram_1kbyte_1rw1r_8x1024_8   LPD line, two 12-bit samples per address, 960
                                               addresses. Port 1 reads a column, port 0 writes it a
                                               cycle later.
A3         sky130_sram_1kbyte_1rw1r_8x1024_8   label row, valid bit and 7-bit label, 960 addresses.
                                               Port 1 reads the row above, port 0 writes.
B0, B1     sky130_sram_2kbyte_1rw1r_32x512_8   pair sums of the even line, one bank per binned-column
                                               parity. Port 0 only, port 1 deselected and tied.
B2         sky130_sram_2kbyte_1rw1r_32x512_8   tracks, 96 x 4 words. Port 1 reads, port 0 writes.
C0, C1     sky130_sram_1kbyte_1rw1r_32x256_8   blob records, 64 bits across the pair, two banks of
                                               128 addresses, 96 of them used. Port 1 reads, port 0
                                               writes.
=========  ==================================  ======================================================

A read is launched on a rising edge, and its data is valid about 0.4 ns after the
following falling edge, so it has half a cycle. The wrapper captures it in a register
next to the macro with at most one gate in front. Derated, the data arrives about
0.61 ns after the falling edge, which leaves about 5 ns of the half cycle. A read and
a write of one address on different ports in the same cycle give undefined read data,
so each unit keeps its read address apart from its write address or uses the
forwarded value.

Clocks and resets
-----------------

=============  ===========  ==========  ======================================================
Clock          Frequency    Period      Domain
=============  ===========  ==========  ======================================================
``core_clk``   75 MHz       13.333 ns   everything behind the FIFO
``sns_clk``    37.125 MHz   26.936 ns   capture register, configuration, FIFO write side
=============  ===========  ==========  ======================================================

The two clocks are asynchronous. These signals cross between them:

* the FIFO write and read pointers, Gray coded, through ``sync_2ff``,
* the FIFO storage, read by the core under the synchronized write pointer,
* the active configuration set, copied by the core,
* the sensor reset, seen by the core through ``sync_2ff``,
* the FIFO clear request and its acknowledge, through ``sync_2ff``.

Each crossing is bounded to one ``core_clk`` period (``set_max_delay
-ignore_clock_latency``) and is not checked for hold. No clock groups are used, so the
bound is still timed. The configuration copy needs no synchronizer. The active set
changes only at the falling edge of ``sns_clk`` at which the FIFO writes an entry that
carries a frame start, and the writer writes such an entry only once its synchronized
read pointer shows that the previous one has left the FIFO, or after a sensor reset
(below; section Input FIFO). The core copies the
set as a frame opens on its frame-start entry, at least two core cycles after the write
pointer has moved past the entry, which it does half a sensor cycle after the write. The
entry leaves the FIFO at that edge or later, and its pointer crosses back through two
``sns_clk`` flops before the writer's flag falls at the next rising edge, so the next
load comes at least two and a half sensor cycles (67 ns) after the copy. The set is
therefore still from half a sensor cycle and two core cycles (40 ns) before each copy
until 67 ns after it, whatever beats were dropped, against a crossing bounded to one
core cycle.

A sensor reset would break that argument if it cleared the active set, since the clear
is asynchronous to ``core_clk`` and can fall on the edge of a copy. The active set
therefore has no reset. The core sees the sensor domain's synchronized reset through
``sync_2ff``, and while it does, and for one cycle after, it loads a count of the
entries that the synchronized write pointer shows beyond its read pointer. A frame that
opens on one of those entries, or while the reset is seen, copies the reset values
instead of the active set. The core reset and the FIFO clear that follows it set the
count to zero. Every entry with a frame start loads the active set from the shadow set
as it is written, the first after the reset too, so a frame copies either a stable
active set or the reset values. A beat sampled in the reset loads nothing, since its
entry carries no flags.

The writer's flag for the last frame-start entry falls while the write side is in
reset, so a frame-start entry written before the reset holds back no frame start after
the release. Every frame that opens on such an entry copies the reset values, except
one that opens within three core cycles of the assertion of ``sns_rst_n``, which copies
the active set at most 40 ns after the assertion. The first frame start after the
release is sampled at the third rising edge after it and loads the set at the falling
edge that follows, at least two and a half sensor cycles (67 ns) after the assertion,
so that copy too has the set still for 27 ns after it, more than the crossing's one
core cycle. A beat sampled at the last rising edge before the assertion is written at
the next falling edge as usual, and a frame start on it loads the set there, after the
assertion where the reset falls within that half cycle. A frame that opens on that
entry within three core cycles of the assertion copies the set at least 26.8 ns after
the load, because the entry's pointer moves half a sensor cycle later and crosses two
core flops, and no other load comes before the release. The capture register samples the synchronized reset, which falls
asynchronously, beside each beat. A sample taken as it falls has the rest of the cycle
to settle: half a cycle before the entry and the active set load, and a whole cycle
before the writer's flag.

The count's last pointer sample must fall after the last pointer move that can carry a
frame start from before the reset, and before the first move after it. A beat sampled
before the reset is written by the next falling edge of ``sns_clk`` and moves the
pointer at the next rising edge, at least one sensor cycle before the synchronized
reset is released at the second rising edge after the port's release. Beats sampled
after the reset are written, if at all, as entries without pixels or flags, which open
no frame, so it does not matter whether the count holds them. The first move after the
release comes two sensor cycles after it, when the first frame-start beat is written.
With each crossing allowed a full core cycle and one more cycle for a metastable first
stage, the last sample falls between one and three core cycles after the release, so
it comes about 13.6 ns after the last move before the reset and 13.9 ns before the
first move after it. A frame that opens within three core cycles of the assertion of
``sns_rst_n``, before the core sees the reset, runs on the set that was active.

Resets
~~~~~~

Each domain has an active-low reset input (``core_rst_n``, ``sns_rst_n``), asserted
asynchronously and released through ``reset_sync``, a two-flop synchronizer. The
configuration registers are in the sensor domain under ``sns_rst_n``, so a core reset
does not lose them. A core reset returns only the core's own copy of the
configuration to the reset values.

No SRAM is written while the core is in reset. The write enable at port 0 of every
macro comes from a register or a state that the core reset clears asynchronously, so
a write that waits at a macro when ``core_rst_n`` is asserted is withdrawn before the
next ``core_clk`` edge. From the assertion to the second rising edge after the
release, when the core leaves reset, no macro takes a write. The macros keep their
contents, and after a reset every unit writes a word before it reads it, as the
sections on the units describe.

No FIFO pointer changes asynchronously. The write pointer changes only on ``sns_clk``
edges, and the sensor reset reaches the logic that steers it through a pulse catcher
on ``sns_rst_n`` and a two-stage synchronizer, so a reset pulse of any width is seen,
and through the writer's frame-start flag, a cycle behind the capture register's
sample of the synchronized reset (section Clocks and resets).
The read pointer changes only on ``core_clk`` edges. The resets act on the FIFO as
follows.

Core reset alone
   The reset raises a clear request, a level that reaches the sensor side through
   ``sync_2ff``. The sensor side clears its write pointer on ``sns_clk`` and returns an
   acknowledge. Once out of reset and with the acknowledge seen, the core side clears
   its read pointer and lowers the request, and then waits for the acknowledge to
   fall before it can raise a new one. The sensor side drops beats, and discards its
   held flags and overflow mark, from when it sees the request until it sees it fall.
   The core then discards entries until one with a frame start.

Sensor reset alone
   The write pointer and the entries already written are kept and are delivered in
   order. The sensor side clears its overflow mark, held flags and frame-start flag,
   returns the shadow set to its reset values and, after release, drops beats until
   one with ``sns_frame_start``, which it writes as it comes. A beat sampled while the synchronized reset is asserted is
   written, if at all, as an entry without pixels or flags, because the capture
   register samples that reset beside the beat. A frame that opens on an entry written
   before the reset runs on the reset values (section Clocks and resets).

Both resets
   The state of the clear handshake is reset only while both resets are low, so that
   a reset of one domain never cuts a handshake in flight. A clear therefore also
   completes while the sensor side is in reset. The pointers have no reset of their
   own, and the clear that follows the core reset sets both to zero. Both resets must
   be asserted together at power-up so that the handshake starts from its reset
   state.

Timing corners and derates
~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup is checked at the slow corner (ss, 1.60 V, 100 C) and hold at the slow and the
fast corner (ff, 1.95 V, -40 C). Late cell delays are derated by 1.05 x 1.04 = 1.092
for OCV and aging, early cell delays by 0.95, and nets by 1.05 and 0.95. The SRAMs have
a typical view only, so they carry 1.10 x 1.04 = 1.144 late and 0.90 early. Setup
uncertainty is 0.4 ns and hold uncertainty 50 ps in both modes. The maximum transition
is 1.0 ns on data nets and 0.5 ns on clock nets. The aging derate and the limits are
applied at build time by a script over the installed kit, which only tightens it except
at the SRAM address and mask pins.

The SRAM views limit address and mask slew to 0.04 ns, the edge of their tables, which
at the slow corner no buffer meets and only a 16-fold inverter close to the pin does
(``clkinv_16`` within about 25 um). The flow's copy of the views holds every SRAM input
but the clocks to 0.15 ns instead, which a ``buf_4`` within about 75 um of the pin
meets at the slow corner, so that repair places a driver near each pin. Sign-off reads
the kit's own views and holds the address and mask pins to the 1.0 ns data limit.

Modes and test
--------------

======  ===================================  ===========================================================
Mode    Clocks                               Held by case analysis
======  ===================================  ===========================================================
func    core_clk 13.333 ns, sns_clk 26.936   ``scan_en`` = 0, ``test_mode`` = 0
        ns
shift   both clocks 40 ns (25 MHz)           ``scan_en`` = 1, ``test_mode`` = 1, ``core_rst_n`` = 1,
                                             ``sns_rst_n`` = 1
======  ===================================  ===========================================================

Every flop is a scan flop. The flops are swapped after the floorplan and stitched by
location after a first global placement into eight chains. Each chain stays in one
clock domain. The chains are split by flop count: each clock gets the nearest whole
share of the eight chains, and the chains of one clock differ by at most one flop. The
longest chain sets the shift time. With 8,476 flops and the 58 spare flops on
``core_clk`` (section Spare cells) and 2,041 flops on ``sns_clk``, chains 0 to 5 shift
on ``core_clk`` with 1,422 or 1,423 flops each and chains 6 and 7 on ``sns_clk`` with
1,020 or 1,021, so a shift takes 1,423 cycles. Of the ``sns_clk`` flops, the 1,894 of the FIFO
entries and the configuration registers take the falling edge (section Clock
structure). Each ``sns_clk`` chain holds its share of those first and its share of the
rising-edge flops after them, so that no bit passes two flops in one shift cycle and
every chain ends on a rising edge, as the scan ports are timed. Its first flop has half
a cycle from the scan input, whose 40% budget leaves it little, so each ``sns_clk``
chain starts on the falling-edge flop nearest its scan input (a configuration
register, about 1.9 mm from the south edge's scan pins, where the nearest FIFO entry
lies 2.2 mm away). No chain ends on the
first stage of a synchronizer, on an SRAM's capture register, whose leaf the tree
builder can set up to 0.7 ns ahead of the port registers' mean, or on a spare flop.
In test mode the reset synchronizers pass their inputs
through, so the tester controls both resets.

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind the ``clock_gate`` wrapper
(section Clock gates lists them). Their test enable is ``scan_en``, so gated flops
shift like the others. A gate whose flops have a reset is held open while that reset
is low, so that the reset values are also loaded on a clock edge.

Sizing
------

The blob capacity (labels and tracks) is the sizing parameter, ``BLOB_CAPACITY`` in
``lamp_pkg``. Any value from 96 to 128 is accepted, and label and track ids stay 7
bits wide across the range. The capacity sets the equivalence table, the free and
live masks, the track-valid vector and the tracker's loops. It was planned at 128 and
is set after the first synthesis to bring the placed count nearest 36,000 cells. If
the count is still off, the planned size is corrected, and nothing is padded or cut.

At 128 the first synthesis placed about 43,800 cells. The capacity moves about 3,300
cells from one end of the range to the other, not the 850 first estimated. The
capacity is therefore set to 96, the end of the range nearest 36,000 cells.

At 96, synthesis gives 34,917 cells after the scan-flop swap. Placement adds about
3,000: buffers for the transition and capacitance limits at the slow corner, the
0.15 ns limit at the SRAM inputs and the scan enable's tree. The planned size is
therefore corrected to about 38,000 placed cells. The clock trees, hold buffers and
antenna diodes bring the routed layout to about 40,000. Sign-off's size bar is set
apart from this figure, at 1.5 times the locked 72,000, so that synthesis settings
alone cannot trip it.

Release 1.1 puts 1,878 more flops behind clock gates (section Clock gates), and the
multiplexers of their load conditions go with them. Placement no longer sizes cells for
slack that the paths already have, and the lamp set copy no longer takes hundreds of
hold buffers. Synthesis then gives 32,940 cells after the scan-flop swap, placement
35,571 and the routed layout 37,984, so the placed count lies near the 36,000 of the
requirements again, and the planned size stands at about 36,000 placed cells.

Floorplan
---------

Utilization is counted as the floorplan step and sign-off count it, standard-cell area
plus macro area over the whole core. The starting utilization, after synthesis and the
scan-flop swap and before placement, is 45%.

==========  ==================================  ===================  ===========
Macros      Kit cell                            Size (um)            Area (mm2)
==========  ==================================  ===================  ===========
A0 to A3    sky130_sram_1kbyte_1rw1r_8x1024_8   455.30 x 446.46      4 x 0.203
B0 to B2    sky130_sram_2kbyte_1rw1r_32x512_8   683.10 x 416.54      3 x 0.285
C0, C1      sky130_sram_1kbyte_1rw1r_32x256_8   479.78 x 397.50      2 x 0.191
==========  ==================================  ===================  ===========

The macros take 2.048 mm2. With about 0.43 mm2 of cells the core is
(0.43 + 2.048) / 0.45 = 5.51 mm2, and the 3:2 outline is 2,874 x 1,916 um. Counting
standard cells alone would give about 3.1 mm2, in which the nine macros cannot be
placed with a channel at each pin side.

The RTL is frozen, and the outline with it. The frozen design's synthesis gives
441,637 um2 of cells after the scan-flop swap and 2,048,133 um2 of macros, so the
45% core is 2,880.98 x 1,923.04 um, snapped to the site width and row height. With
margins of 4.6 um east and west and 5.44 um north and south, the die is
2,890.18 x 1,933.92 um. The floorplan script states the die's width and height. After
the freeze an RTL change needs a reason from a report, a review finding or a failing
test, named in its commit.

The macros stand in two rows along the north and south edges, each 40 um from the
edge. The macros have pins on all four sides, so they keep gaps to its neighbours. Each
is oriented so that its read port faces the logic band between the rows, because the
read data has only half a cycle, and its write port faces the edge channel, where
write data can take an extra register. A few read-address bits (``addr1``) and the
``clk0`` pin of the 32x256 macros sit on the far face. They are registered a cycle
ahead and reach it through the gaps.

======  ===============================  ===============================================  ==========
Row     Macros, west to east             Orientation                                      Gaps
======  ===============================  ===============================================  ==========
north   B0, B1, C0, C1, then keep-out    B0, B1 as drawn (port 0 faces south), C0, C1     52 um
                                         mirrored so that port 1 faces south
south   A0, A1, A2, A3, B2               as drawn (port 1 faces north)                    72 um
======  ===============================  ===============================================  ==========

The north row holds 2 x 683.10 + 2 x 479.78 = 2,325.8 um of macros, the 40 um channel
and the 300 um keep-out, which leaves 208 um for four gaps, 52 um each. At 0.40 mm2 of
cells the core narrows to 2,857 um and the gaps to 48 um. The south row holds
4 x 455.30 + 683.10 = 2,504.3 um between two 40 um channels, which leaves 290 um for
four gaps, 72 um each. A gap must be at least 45 um wide, so that the side pins of
both neighbours and the far-face wires can be routed through it. The logic band
between the rows is 1,916 - 2 x 40 - 416.54 - 446.46 = 973 um high.

The keep-out for the chip's process and temperature monitor is 300 x 300 um at the
northeast corner and blocks placement and met1 to met3. It ends the north row. Data
flows west to east through the band. The FIFO sits at the west edge, the merge lanes
between the aligner and B0 and B1, the labeler between A3 and C0 and C1, and the
tracker between B2 and C0 and C1. The pixel output runs along the band to the east
edge. The sensor pins are placed on the west edge within the band, the pixel pins on
the east edge below the keep-out, and the descriptor, clock, reset and test pins on
the south edge (Integration notes for lamp_detector, section Pin edges). From release
1.3 on, every signal pin stands exactly where release 1.2 has it, so that the block
stays pin-compatible with it. The floorplan draws the two clock pins by the rule above
and the other 236 from a plan that flow/freeze_pins.py generated from release 1.2's
final DEF, because the pin placer moves pins whenever the netlist changes.

Signals route on met1 to met4. Met5 carries power and the clock trunks only.

Power grid
----------

The grid has met1 follow-pin rails, met4 vertical straps 1.6 um wide at 56 um pitch,
and met5 horizontal straps 3.2 um wide at 100 um pitch for each net across the whole
core. VDD and VSS straps alternate every 50 um on met5. The met5 straps also connect
to the met4 ``vccd1`` and ``vssd1`` pins of each SRAM. Met4 and met5 pass over the
keep-out, which blocks only met1 to met3. The supply pins are the met5 strap ends on
the west and east edges, and sign-off feeds the grid at those points.

The static drop limit is 3% of the supply on each rail, 54 mV at 1.8 V. The nine SRAMs
are assumed to draw 4 mW each (36 mW), and the logic about 30 mW, which makes about
37 mA. About 19 met5 straps per net share it, about 2 mA each. A strap across the
2,874 um core has 0.0285 x 2,874 / 3.2 = 26 ohm from end to end. Fed at both ends and
loaded evenly, it drops most at the middle, 2 mA x 26 ohm / 8 = 6 mV. The met4 straps
and the rails add to this estimate, which the workload run's activity will replace.
On release 1.1 that run gives 81.4 mW in all, 15.8 mW of it the logic and 65.6 mW the
SRAMs with their assumed share, and a static drop of 9.2 mV, 0.51% of the supply.

Clock structure
---------------

Each clock has a trunk from its root buffer through the first buffer level, routed on
met4 and met5 under a non-default rule of double width and spacing. The estimates
below take about 0.16 fF per um for such a wire with its neighbours. At the slow
corner a ``clkbuf_16`` reaches about 0.58 ns at 381 fF, so no trunk driver may carry
more than 0.3 pF, which keeps each segment near 0.46 ns and under the 0.5 ns clock
limit.

========================================  ================================  =========  ==========
Segment                                   Route                             Length     Load
========================================  ================================  =========  ==========
core_clk root to first level              met4 rise from the south pin      973 um     160 fF
                                          through the A2 and A3 gap
first level to second level (one of two)  met5 branch east or west along    1,450 um   240 fF
                                          the band's centreline
========================================  ================================  =========  ==========

The ``core_clk`` root (``clkbuf_16``) stands at the pin in the south channel, so the
port net on the chip's driver stays short. The port net of each clock, from its pin to
the root, is routed on met4 and met5 under the trunk rule too. The root drives only the
rise to the band's centreline. There each buffer of a first-level pair drives one met5 branch, east or west, to the
second-level buffers, from which the tree builder starts. The met5 branches run midway
between two power straps. The SRAM clock pins hang on the register tree of their
region, so that the read data's half cycle is not lost to a separate macro tree.

``sns_clk`` enters on the west edge with its data. Its root and first level serve the
ungated capture register near the pins, whose clock insertion stays at or below 1.0 ns
at the slow corner. With the 1.0 ns minimum input delay, hold at the capture register
then needs only the short path from the pins, not delay cells on each input. A gated
insertion of about 1.95 ns would fail hold by about 0.4 ns on all sensor inputs.

The FIFO entries and the configuration registers' shadow and active sets load from the
capture register on the falling edge of ``sns_clk``. In each unit one ``clkinv_4``
behind the ``clock_invert`` wrapper feeds the unit's clock gates, and the tree builder
buffers its net to them. The capture register launches on the rising edge, so these
registers' hold checks lie half a cycle (13.47 ns) from the launch, and setup has half a
cycle too, against a mux level and the wire across the FIFO. On the rising edge, behind
gated branches that the early capture clock leads, release 1.1 needed 319 hold buffers
on the entries' data and scan pins and 54 on the configuration registers (815 in all),
and a layout of the rising-edge design with this release's tree needed 188 on the
configuration registers alone. The write pointer still moves on the rising edge after
the write, so the core never sees a pointer ahead of its entry, and the active set loads
at the same falling edge as the frame-start entry is written.

A report read from the routed database gives each trunk segment's layers, width,
spacing, load and slow-corner transition, for the port nets as well. Each segment must
lie on met4 or met5 at double width and spacing, with its transition under 0.5 ns. The
width and spacing are measured as drawn. Every wire under the rule must be at least
twice the layer's minimum width (0.60 um on met4, 3.20 um on met5), and every shape
that the net draws on met4 or met5 must clear every shape of another net, power, pin or
obstruction on that layer by at least twice the layer's minimum spacing (0.60 um on
met4, 3.20 um on met5).

The router holds trunk nets to the layer's minimum spacing against other nets, not to
their rule's, so the flow reserves the clearance itself. After the first detailed
route, routing blockages on met4 and met5 fill the band from the layer's minimum
spacing to twice that spacing beside every shape of a trunk or port net. Every other
net with metal in the band, or within the layer's spacing of it, is then routed again
with the blockages in place. The router keeps its spacing to a blockage too, so no
wire of another net fits between a trunk and its band. The band leaves out the room
within the layer's spacing of the trunks themselves and of supplies, pins and
obstructions, which no other wire may take anyway. The ECO stage sets the same
blockages while it routes. Both stages remove the blockages before the database is
written, because the sign-off's checks and the trunk report would read them as metal,
and each stage then measures every clearance and stops on one under the rule. Two trunk
nets that meet at a first-level buffer are held to the rule by that check alone.

Clock gates
~~~~~~~~~~~

A register group that holds for most of the workload frame stands behind a clock gate
and loads on every edge of its gated clock, so the multiplexer of its load condition
goes. The gate opens on the group's load condition (``load`` below). Where that
condition settles too late in the cycle to drive a gate, or where the group's
registers load under several conditions, the gate opens on a wider condition
(``wider``), under which each register's next value equals its present one whenever
its own condition is false. An assertion beside each such gate states that, or that
the enable covers every register's own condition, and the testbench's runs check it
(``*_hold`` and ``*_enable`` in the RTL). They are disabled while their reset is
applied, when the gates open for the reset values. Where the enable is the load
condition itself, a cover of the gate closing stands beside it.

Every reset is asserted asynchronously and released through a synchronizer. Flags that
say whether a gated register holds valid data, such as the occupancy of a queue entry
or of the deferred and pending summary slots, and the state of each unit, stay on the
free clock with their reset, so a reset never waits for a gate. Gated groups without
a reset term in the table hold data only, which those flags qualify. A gated group with
reset flops opens while its reset is low, as section Modes and test says; the
tracker's 101 state flops, behind their gate since release 1.0, reset asynchronously
and are written only while tracking runs.

The blob table's stages are the one group of that kind whose content must be empty
after a reset, because the assertion beside their gate compares it. Every core reset
gives two ``core_clk`` edges with the reset still applied, the last two before the
synchronizer releases it, and a pulse that holds no edge gives no more. The ungated
issue register in front of the stages is therefore cleared by the core reset, and
the two edges empty stage 1 and stage 2 behind the open gate. The other groups that
load on edges during reset either have reset flops or hold data that a valid flag
qualifies (the lamp marker's boxes, under their valid bits).

==================================  =====  ======================================================  ======
Gate (unit)                         Flops  Opens on                                                Kind
==================================  =====  ======================================================  ======
entry x16 (sensor FIFO)             1,632  a write to that entry                                   1.0
shadow x9, active (configuration)   262    a write to that word or sensor reset (shadow), a        1.0
                                           frame-start entry written (active)
line (stream control)               21     a head entry with a frame or line flag, core reset      wider
config (stream control)             131    a frame opening, core reset                             1.0
slot x9 (pixel output)              405    a pair stored in that slot, or the slots moving up      load
mask (labeler)                      208    a clear, frame open, merge, row end or foreground       wider
                                           pixel, core reset
older (labeler)                     96     a clear or row end, core reset                          load
equivalence (labeler)               672    a table write                                           1.0
live (frame resolver)               96     a tracked frame's end                                   load
pending (frame resolver)            96     a clear, merge or fold update, core reset               wider
label (frame resolver)              42     a slot claim or a merge                                 wider
record x3 (frame resolver)          192    that slot's read returning                              load
stage (blob table)                  156    an operation in the stages, core reset                  wider
capture x2 (blob table)             64     a read pending at that macro                            load
count, tracked (blob path)          38     a frame close, core reset (count); a tracked frame's    load
                                           close (tracked)
active (descriptor output)          64     a summary loaded or tracking done                       load
walk (descriptor output)            16     the walk of the live labels                             wider
deferred (descriptor output)        64     a summary deferred                                      load
pending (descriptor output)         64     a summary finished or taken from the deferred slot      load
queue x4 (descriptor output)        256    a word placed in that entry or the queue moving         wider
tracker, set (tracker)              2,716  tracking busy or starting (tracker), a lamp set word    1.0
                                           shifting in (set)
box (lamp marker)                   1,312  a lamp set taken, core reset                            1.0
==================================  =====  ======================================================  ======

Gates marked 1.0 stood in release 1.0. These are 8,603 of the 10,491 flops. The 1,888
left on the free clock load in nearly every cycle of an active line, or are too few to
pay for a gate: the pixel output's head slot and pipeline, the merge lanes (400), the
binner (211), the labeler's pixel pipeline, the sensor FIFO's capture register and
pointers, the row aligner, stream control's pipeline and the units' state and valid
flags. A frame holds 1,036,800 pixel pairs in 1,250,000 core cycles, so the pixel
stream moves in 83% of them, and these registers move with it.

Gates stand at their registers. After placement each gate moves to the middle of the
box around its registers, and detailed placement puts it on the nearest free site, so
no gate needs a drive buffer. A gate whose registers span more than 1,200 um (width
plus height) is copied for each group of them, split by place.

The lamp boxes load from the lamp set flop to flop when a set is taken (1,312 flops
each side, behind the box gate and the set gate). The 5% early and late derates act on
every part of the clock path that launch and capture do not share, so that path must
end close to the registers. The two gates are therefore copied in pairs. Each box flop
is paired with the set flop that loads it, the pairs are split by their midpoints into
groups of at most 256 flops spanning at most 300 um (width plus height), and each
group gets one copy of each gate, side by side, on one leaf of the free tree. The
copy's unshared clock path is then a gate and its subtree. It must stay at or below
0.50 ns at the fast corner, with launch and capture at most 0.05 ns apart, and the
clock report checks both bounds. The bounds keep the copy's hold cost small and the
same from one layout to the next. They do not replace the hold check: paths between
copies of one gate, such as the lamp set's own shift from one group to the next, and
every path between a gated subtree and the free tree are timed for hold at both
corners by sign-off, and repaired by the flow where they need it.

The tree builder balances each gated subtree against the free tree. The clock report
gives the spread of all register arrivals, gated or not, at each corner.

The trees below the trunks use ``clkbuf_4``, ``clkbuf_8``, ``clkbuf_16`` and
``buf_16``. The builder sizes the cells that drive the registers, and ``buf_16`` is
named beside the clock buffers because it switches sooner than ``clkbuf_16`` at the
slow corner, as at the sensor trunk. Its rise and fall differ, so the clock pulse
widths and both edges are timed by sign-off, the half cycle of the SRAM reads among
them.

The builder aims its slew at the register clock pins and sizes only its own cells. It
leaves a gate or a clock inverter at the top of a tree as it stands, and may hang the
leaf buffers on it directly, and a net of the tree that drives only buffers can still be
slow at the slow corner. Release 1.7's layout held 22 clock pins over the 0.5 ns clock
limit at the slow corner: the lamp box gate's copy 8 drove six leaves and the FIFO
entries' clock inverter fourteen. After the trees behind the gates and behind the clock
inverters are built, and before the trees above them, the flow therefore estimates at
the slow corner, from the placement, the slew at the loads of each such net. A gate or
inverter whose net exceeds 0.37 ns gets a ``clkbuf_16`` beside it that takes the net's
loads. A net of the tree that drives four or more buffers and nothing else at over
0.34 ns has its loads split in two halves along the longer side of their box, each
behind a ``clkbuf_16`` at its middle; the FIFO entries' root buffers each drove eight to
eleven leaves over up to 1,000 um of wire. The trees above then balance against the
added stage. The balance is not exact, and the hold repair pays for each changed
branch: with both bounds at 0.3 ns, ten gates took a buffer, sixteen nets were split,
259 more hold buffers followed and the cell area passed its goal. Once every tree
stands, a buffer or inverter of a tree below the trunks whose net exceeds 0.35 ns by
the same estimate takes the strongest cell of its kind, for a leaf that the builder
put far from its load.

The routing stage's repair on the global routes keeps 15% of the 1.0 ns data limit in
hand, so that a weak driver stays under the limit after extraction.

The clock report checks every pin of the clock network, from the clock ports through
buffers, inverters and gates to the register, gate and SRAM clock pins, against the
0.5 ns clock limit at the slow and the fast corner with the routed parasitics of each.
It also fails on a clock pin that the timer holds to a looser limit than 0.5 ns, or
that it does not check at all.

Throughput and tracking figures
-------------------------------

The testbench prints two figures, which the sign-off goals read.

===================  ===========================================================  ===============
Figure               Measured                                                     Bound
===================  ===========================================================  ===============
pixels_per_cycle     Merged pixels per core cycle from the first to the last      at least 1.98
                     output beat of a line that begins with a backlog, built by
                     holding ``pix_ready`` low within the stall budget, with
                     ``pix_ready`` high afterwards.
tracking_cycles      Core cycles from a frame's last pixel handshake to its       at most 49,500
                     frame summary with ``desc_ready`` high, worst frame of the
                     run.
===================  ===========================================================  ===============

The bound of 1.98 pixels per cycle is 148.5 Mpix/s at 75 MHz, and a design without
bubbles gives 2.00. The core drains faster than the sensor fills, so the FIFO runs
empty within a line, and a count over a whole line without a backlog would fall on
either side of 1.98 by chance. The workload also runs whole frames at the 1080p60
raster (2,200 x 1,125) with ``pix_ready`` high and checks that pixels out equal pixels
in, with the overflow flag clear.

Release 1.2 ECO
---------------

Release 1.2 adds the frame summary's ``replaced`` field (Interface of lamp_detector,
section Descriptors) as a functional ECO on the routed release 1.1 layout. The RTL and
scripts of release 1.1 stayed as they were, so that make rebuilt its database, and the
rebuilt views equalled release 1.1's manifest. This section describes that release as
built from its commit. From release 1.3 on, the change is part of the RTL. Its ECO
stage, which adds and removes cells, stands in release 1.2's commit, and from release
1.4 on the flow holds the metal-only stage instead (section Release 1.4 metal-only
change).

The change
~~~~~~~~~~

The tracker counts its takeovers in a 5-bit register ``replaced``, cleared when
tracking starts and raised in the cycle in which a probe finds the track to take over,
unless it already holds 31. The register sits on the tracker's own clock gate, whose
enable covers every tracking cycle. When tracking ends, the descriptor output copies
the count into the active summary, as it copies ``lamps``, and a frame whose resolve
was cut short takes 0. The summary registers of release 1.1 already hold bits 4:0,
because synthesis keeps every register, and their input logic always gives 0. The
active and pending summaries therefore only change the logic in front of those bits,
and the deferred summary, which only a frame that is not tracked enters, keeps 0.
The output queue takes the pending summary's bits as before.

====================================  ==============================  ===============
Register                              Clock                           Change
====================================  ==============================  ===============
``tracker.replaced[4:0]``             the tracker's gate              new
``descriptor_output.active[4:0]``     the active summary's gate       new input logic
``descriptor_output.pending[4:0]``    the pending summary's gate      new input logic
====================================  ==============================  ===============

The RTL, reference model, cases and testbench changes are the patch in eco/, which
make applies to a copy of rtl/, tb/, model/ and tests/ in the ECO's build folder
(``make eco-source``). The copy's design file leads sign-off to the patched RTL and
testbench, and every testbench run reads its cases from the copy.

The ECO stage
~~~~~~~~~~~~~

1. Synthesis runs on the patched RTL with the release 1.1 settings.
2. Every net of the routed 1.1 netlist and of the new netlist gets a signature, its
   value over 8,192 random patterns from the cells' Liberty functions, with register
   and macro outputs and input ports as free inputs. Half the
   patterns are drawn at even odds, a quarter mostly low and a quarter mostly high.
   Register and clock gate inputs whose signature differs from the layout's are
   changed. The cone in front of each is walked back until it meets a net whose
   signature the layout already has, and only the gates on the way are copied. A
   signature with fewer than 64 ones or zeros is never matched, because a function
   that differs from it only where a rare condition holds, such as a state decode
   compared with a count, would share it. Sign-off's equivalence checks judge the
   patched layout against the new netlist and the RTL.
3. The stage reads the routed 1.1 database, takes out the fill, adds the new
   registers as scan flops and the new gates, reconnects the changed register
   inputs, and removes the gates whose outputs then reach nothing.
4. Each new cell starts at the mean place of the cells it connects to. A new register
   takes the leaf of its gate's clock tree nearest to it, joins the shortest scan
   chain of its clock ahead of that chain's flop nearest to it, and takes that flop's
   scan enable, so that the chains of one clock still differ by one flop at most. A
   scan link longer than 100 um gets a buffer at each end, beside the flop that
   drives it, so that neither that flop nor the new one carries the wire.
5. Every start cell is locked, the new cells are legalized, and only the touched nets
   are routed again, with the global route kept elsewhere.
6. The touched nets are timed on their global routes, with the flow's constraints,
   which leave ``scan_en`` free, at both corners, the worse taken. A register input on
   them within 0.10 ns of a hold miss gets a delay cell, as does any endpoint of the
   block that misses hold. A new driver over its slew or load limit is sized up, and
   a start driver over a limit keeps its size and gets a buffer for the new loads. The
   round repeats at most three times. Extraction waits until the layout is written,
   because it drops the router's patches from the database.
7. Antennas are repaired and the fill goes back into the gaps. After the final
   extraction the stage fails on any slew or load miss.

Estimate and targets
~~~~~~~~~~~~~~~~~~~~

The patch holds 5 registers and 43 gates, and 10 gates that fed the tied summary bits
fall away. Two of the five registers join chains more than 100 um away and take two
buffers each. Sign-off's frozen placement leaves fill cells out of its counts. The
ECO's sign-off configuration holds these goals:

=================  ========  ===========================================================
Figure             Bound     Estimate
=================  ========  ===========================================================
cells_added        70        48 patch cells, 4 scan link buffers, up to 15 repair cells
cells_removed      10        the 10 dead gates
cells_resized      0         start cells keep their sizes
cells_moved        0         start cells keep their places
nets_rerouted      200       about 55 new nets, about 60 start nets that gain or lose a
                             pin, three clock leaves, the scan enables and links, and
                             the neighbours that the detailed router rewires to clear
                             its spacing
=================  ========  ===========================================================

The first estimate of nets_rerouted, 120, left out the new nets, which the check
counts, and the router's neighbours. The first ECO layout (before the review's fixes)
rerouted 146: its 47 new nets and 91 start nets. The bound was set again from that
count of causes.

The frozen items are the placement of every start cell, the pins, their order, the
outline, and met5 with its vias, which hold only the power straps and the clock
trunks. The ten removed gates are named under except.

What the ECO does not reach
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Setup of the start paths is not repaired. A start net that gains a load or a wire
  is buffered only if it breaks a limit, so those paths rest on sign-off's timing.
* The clock tree is not rebalanced. The new registers hang on existing leaves of
  their gate, and the leaves that gain a sink are routed again, so the arrivals of
  their other sinks move slightly. Sign-off's hold check covers them.
* The chains are not reordered. Two of the new registers sit in chains that pass
  300 to 380 um away.
* The stage stops on a removed register, a new clock gate, a new or changed output
  port, or a register on a clock that no gate of the start drives. This change needs
  none of them.
* The signatures are random patterns. A changed input whose difference no pattern
  reaches would be missed, which sign-off's equivalence check with the new netlist
  would show.

Spare cells
-----------

Release 1.3 is a base-layer respin. It carries spare gates and flops, so that a later
change can be made in the metal layers alone, as release 1.2's change was made on a
routed layout (section Release 1.2 ECO).

Kinds and groups
~~~~~~~~~~~~~~~~

Spares stand in groups of 25 cells. Each group holds a third of what a change of
release 1.2's size needs (below), rounded up, so that three groups hold such a change.
One of a group's two flops has an asynchronous reset, for a register that the core
reset clears.

=====  =============================  =========  =========  ==========
Kind   Cell                           Per group  29 groups  Area (um2)
=====  =============================  =========  =========  ==========
flop   ``sky130_fd_sc_hd__sdfxtp_1``  1          29         762.0
rflop  ``sky130_fd_sc_hd__sdfrtp_1``  1          29         907.1
nand2  ``sky130_fd_sc_hd__nand2_1``   5          145        544.3
nor2   ``sky130_fd_sc_hd__nor2_1``    5          145        544.3
o21ai  ``sky130_fd_sc_hd__o21ai_1``   4          116        580.6
a22oi  ``sky130_fd_sc_hd__a22oi_1``   2          58         435.4
inv    ``sky130_fd_sc_hd__inv_1``     4          116        435.4
buf    ``sky130_fd_sc_hd__buf_2``     2          58         290.3
tie    ``sky130_fd_sc_hd__conb_1``    1          29         108.9
all                                   25         725        4,608.2
=====  =============================  =========  =========  ==========

Release 1.2's change added 5 flops, 43 gates and 4 scan link buffers (runs/
release_1_2.rst). A metal-only change can use only the kinds that stand in the layout,
so its gates are counted as these kinds would build them:

=========================  =====  ==========================================
Release 1.2 cells          Count  As spares
=========================  =====  ==========================================
nand2_1                    10     10 nand2
nor2_1                     9      9 nor2
o21ai_0, o21ai_1           8      8 o21ai
a22oi_1                    5      5 a22oi
inv_1                      4      4 inv
a22o_1                     1      a22oi, inv
o32ai_1                    1      nor2 (A1, A2), inv (A3), nand2, o21ai
o22ai_1                    1      nor2 and inv (B1 or B2), o21ai
o2111ai_1                  1      nand2 (B1, C1), inv (D1), nor2, o21ai
nor2b_1                    1      inv, nor2
and2_1                     1      nand2, inv
a211o_1                    1      nand2 (A1, A2), nor2 (B1, C1), nand2
=========================  =====  ==========================================

A change of that size thus needs 5 flops, 15 nand2, 14 nor2, 11 o21ai, 6 a22oi,
10 inv and 4 buf: 65 cells, about 400 um2. Two flops a group leave one flop over in
three groups, and the other kinds none to two cells. Release 1.2's flops had no reset
and ran on the tracker's gate. A spare flop runs on the free ``core_clk`` tree, so a
gated register that it replaces either moves its clock pin onto a leaf of the gate's
tree, a metal change that the sign-off command's frozen clock tree then lists as an
exception, or takes the gate's enable into its D through a multiplexer of three nand2
and an inverter.

Reach
~~~~~

A spare is joined to the logic by legs: the wire from a cell's output to a spare's
input, and from a spare's output to the input that it serves. The reach is the longest
leg that a small cell drives within the flow's slew budget at the slow corner, where
slew binds: 0.9 ns, the 1.0 ns data limit less the 10% that the flow's repair keeps in
hand, from an input edge of 0.9 ns. The table gives the load at which each kind
reaches 0.9 ns in its Liberty tables (ss_100C_1v60), its own capacitance limit, and
the wire that the load leaves after one input pin (2.4 fF), at the flow's estimate of
0.172 fF/um (met1, the platform's figures correlated to extraction).

=========  ===============  =========  ==========  ===================
Cell       Load at 0.9 ns   Limit      Wire (um)   Delay at that load
=========  ===============  =========  ==========  ===================
inv_1      69.2 fF          115.4 fF   387         1.02 ns
nand2_1    54.0 fF          93.4 fF    299         1.05 ns
nor2_1     29.1 fF          50.4 fF    155         1.02 ns
o21ai_1    26.7 fF          47.6 fF    141         1.07 ns
a22oi_1    23.1 fF          55.9 fF    120         1.07 ns
buf_2      118.0 fF         198.7 fF   671         1.08 ns
sdfxtp_1   61.0 fF          102.5 fF   340         1.55 ns (clock to Q)
=========  ===============  =========  ==========  ===================

The reach is 140 um, the leg of an ``o21ai_1`` and within that of every kind but
``a22oi_1``. On the routed layout of release 1.3, two-pin signal nets of 80 to 400 um
carry 0.161 fF/um at the slow corner's extraction on average (median 0.169, the most
coupled tenth 0.211 fF/um and more), so a typical leg of 140 um holds the budget, and a
leg as coupled as the worst tenth reaches about 1.05 ns; the change's extraction then
shows it, and it takes a nearer spare or a spare buffer. An ``a22oi_1`` drives a leg of
120 um at most, or its output goes through the group's inverter or buffer, as release
1.2's ``a22o_1`` becomes an a22oi and an inverter. A logic cell that drives a leg is a small cell too, so a spare farther from
the logic it joins than the reach needs a spare buffer on the way.

Timing does not bind. A leg at the reach costs about 1.07 ns x 1.092 = 1.17 ns at the
slow corner, and a change with a leg to its group and one back about 2.3 ns more than
the same gates beside their loads. The paths that release 1.2's change touched kept
6.06 ns of setup slack. A change on a path with less slack than its legs take uses
nearer spares or a spare buffer. Within a group the cells abut, and their legs stay
under 40 um.

Plan and places
~~~~~~~~~~~~~~~

The place stage plans the groups after global placement, before the scan stitch:

1. 11 groups share the logic in proportion to its cell area. The placed cells are cut
   into 11 parts of equal area, across the longer side of their box each time, as the
   trees split their sinks, and each group stands at the cell nearest its part's
   weighted centre.
2. 2 groups each stand among the registers of the tracker
   (``u_blob_path.u_tracker``), the descriptor output and the labeler, the units that
   change most, split the same way over each unit's registers.
3. Then one group at a time joins for the units at none of whose registers a change
   of release 1.2's size finds all its spares within reach, counted on the laid-out
   cells with 10 um of the reach kept for the registers that legalization and the tree
   stage still move. Each such group stands at the register of a short unit that the
   most short units reach, and among those where most spares already lie, so that one
   place fills up to a whole change before the next one starts. The plan stops at 34
   groups, the area's bound (section Area and power).

A unit is held to a whole change of that size within reach of one of its registers,
counted at that register alone, not to a change at every register. The frame
summary's registers (``descriptor_output.active``, ``descriptor_output.pending`` and
``tracker.replaced``), which release 1.2 changed and where the next change of a summary
field lands, are held as a unit of their own. On the final layout of release 1.7 a
whole change lies within reach of 46 of the summary's 100 register places (10 um
squares), of 152 of the tracker's 2,112, 118 of the descriptor output's 302 and 21 of
the labeler's 929 (make spare-report in the release build). A change elsewhere in a unit takes its cells from
two groups or more, beyond the reach for some legs, and those legs then take a spare
buffer. Holding every register of the units that change most to a whole change would
take several times the area that the goals leave.

The units are the modules under the pixel and blob paths, each merge lane and
classifier with its lane, stream control and the frame summary. The paths' own
registers (the frame counters of the blob path) and the two reset synchronizers are
reported but not held to a change of release 1.2's size. The sensor FIFO and the
configuration registers run on ``sns_clk`` and are held to the gates alone, since a
spare flop runs on ``core_clk``. On the layout of release 1.7 the first two steps gave
17 groups and the third 12.

A group stands in two rows next to its anchor, the flops and the first half of the
gates in the row nearest it and the rest in the next row with room, each row's cells
abutting and centred on the anchor, passing taps. The tie stands within the second
row with a free site on each side (npc.2) and a spare cell beyond each, so that no
other cell can abut it. The cells are fixed (FIRM) on their sites before detailed
placement, which places the logic around them. The plan, each spare's name, kind,
cell, group and place, is written beside the placed database
(``spare_plan.txt``), and the spare report holds every later database to it.

Ties, clocks and chains
~~~~~~~~~~~~~~~~~~~~~~~

* Every input of a group's gates, and each flop's D, is on the group's tie low
  (``conb_1`` LO): 48 pins, about 0.12 pF on a net that spans some 35 um. The tie has no
  timing arc, so no slew, its LO allows 1.921 pF at the slow corner, and the
  constraints set no fanout limit. The reset flop's RESET_B is on the tie's HI. The
  outputs are open. A metal-only change frees an input by cutting its tie wire.
* The flops are scan flops on ``core_clk`` without a gate. The place stage connects
  their clocks to the port, SCE to ``scan_en``, whose tree it builds after them, and
  the stitch by location puts the flops into the six ``core_clk`` chains (section
  Modes and test), which then differ by one flop at most. The tree stage takes the
  flops off the clock while the trunks and the tree builder work, so that the tree
  follows the logic's registers alone, and then hangs each on the leaf of the
  nearest register clock pin of the free tree, at most two spare flops to a leaf. A
  group with no register within 40 um gets a ``clkbuf_4`` of its own beside it, on
  the branch net that feeds that leaf, since a leaf wire that long took a
  ``clkbuf_8`` leaf to 159.8 ps at the typical corner. Given to the builder, a group
  away from the logic's registers had pulled a leaf 0.59 ns late, and four descriptor
  port registers with it, over the 0.5 ns port skew limit. No chain ends on a spare
  flop, since its arrival is not balanced with the port registers'.
* The gates, the ties and the tie nets are kept from optimization (dont_touch) when
  they are made, the flops once the stitch and the enable tree have connected them,
  since a kept cell's pins cannot be connected again. The tree stage frees the flops
  for their new clock connection and keeps them again once they hang on the tree.

Area and power
~~~~~~~~~~~~~~

The spare set of release 1.7 is 725 cells and 4,608.2 um2, 1,669.1 um2 of it the flops. The falling-edge
writes of the sensor FIFO and the configuration registers (section Clock structure)
took the hold buffers of release 1.1's layout from 815 cells and 5,082 um2 to 554
and 2,572 um2 on the layout of release 1.3, 4 of them on the spare flops' scan inputs,
which pays for most of the spares. The layout of release 1.7 holds 488,029 um2 of
standard cells against the locked goal of 495,000 um2 and draws 81.43 mW against
85.0 mW, in the sign-off run of the release build (runs/release_1_7.rst).

The gates and ties draw leakage only, a few nW. The flops load the free ``core_clk``
tree with 58 clock pins. On the first spare layout (runs/spares.rst), 44 such flops
drew 0.15 mW at the typical corner with the timer's default activity on their data
pins, nearly all of it in their clocks.

The report
~~~~~~~~~~

``make spare-report`` checks a database against the plan (``SPARE_DB``, the placed
one by default; ``make signoff`` gives the final one): each group with its kinds and
place, and a miss for a spare that is missing, resized, moved, not fixed, not kept from
optimization, not tied, not open at its output, or, for a flop, not clocked by
``core_clk``, not on ``scan_en``, on no chain or, for the reset flop, with RESET_B off
the tie's HI. For each unit it gives the distance from its registers to the nearest
spare of each kind, at the worst and the typical (median) register, the register
places at which a whole change of release 1.2's size lies within reach, and a miss for
a unit held to the rule at none of them. ``make spare-report-broken`` makes four
copies with one fault each at the first group (an inverter moved by a site, a nand2
resized, a nor2 input untied, an inverter removed), each of which must fail on that
spare alone. CI runs both on the placed database.

A metal-only change lists the spares that it used beside its database
(``spares_used.txt``, given to the report as ``SPARE_USED``). Each line names a spare,
its kind and the cell of the change that it carries, and lines that start with ``#``
are comments. The spares on the list are held to the rules below, and every other
spare is free and held to the rules above. A line that does not parse, a name that the
plan lacks, a kind other than the plan's and a listed tie are misses.

==========  ===========================================================================
Used spare  Rule
==========  ===========================================================================
any         the plan's cell, place and orientation, fixed (FIRM or LOCKED)
gate        an input off its tie, and the output on a net with a load. Inputs still on
            the tie are reported, not failed, since a change may use a gate with fewer
            inputs than it has
flop        D off its tie, the clock on the rising ``core_clk``, SCE on ``scan_en``, on
            a chain, and Q with a load besides the chain
reset flop  as a flop, and RESET_B on the core reset instead of the tie's HI
==========  ===========================================================================

The core reset is the driver, through buffers and inverters, that most reset flops on
``core_clk`` share (the reset synchronizer's output behind its test mode multiplexer).
With a list, the report traces every chain from its ``scan_in`` to its ``scan_out`` and
holds it to the length that it has in the netlist the place stage wrote beside the plan
(``placed.v`` of the start layout), since a metal-only change adds no flop. The
distances are then measured to the free spares. Each unit's line gives the register
places at which the plan's spares hold a whole change of release 1.2's size within
reach and how many of them still hold one on the free spares, and the report lists
the units that held one before and hold none on the free spares. Such a unit is
reported, not failed, because the plan's rule is met by the layout as placed, and the
next change in that unit takes its cells from more than one group.

``make spare-report-broken-used`` adds two faults to the list given (or to an empty
list), at the first spare of the kind that the list leaves free: a nand2 listed as used
whose inputs are all still on its tie, and a copy of the database in which an
inverter's output drives the input of the nearest logic gate. Each must fail, on that
spare alone.

A metal-only change
~~~~~~~~~~~~~~~~~~~

A change that the metal layers alone can carry keeps every cell of the layout it starts
from, fill included, in its place and size, adds and removes none, and draws only
met1 to met3 with their contacts and vias. Its new logic goes onto spares of the table
above, whose tie wires are cut for the inputs it uses. Release 1.4 is the first such
change (section Release 1.4 metal-only change).

Release 1.4 metal-only change
-----------------------------

Release 1.4 bounds the age of the active lamp set during a run of broken frames
(Interface of lamp_detector, section Lamp set age) as a change in the metal layers
of the release 1.3 layout. This section describes that release as built from its
commit, b416cd0, where the RTL, model, cases and testbench of the change are a patch
that make applies to a copy and the flow rebuilds the 1.3 database from which the
change starts. From release 1.5 on, the change is part of the RTL, and its metal-only
stage stands in the tree outside the build.

The logic on the spares
~~~~~~~~~~~~~~~~~~~~~~~

The change's new registers sit in ``u_blob_path.u_lamp_age``: a count of broken
closes in a row up to three, the pending expiry, the expiry itself, the first tracking
after the fourth broken close and that flag a cycle later. The marker gains
``expired_row``, which samples the expiry at each line start and masks the lamp bit,
and the tracker withdraws a waiting set at the first tracked close after a run. The
registers are plain registers with enables, since a spare flop runs on the free
``core_clk`` tree. The change as the spares carry it (eco/lamp_age_spares.sv) holds
that logic and the two register inputs it cuts into, the lamp bit's and the set-ready
flag's. Synthesis maps it onto the spare kinds alone.

A net that gains a pin keeps its wires, and the change draws no met4, so the change
joins no net with met4 wires. Three of its inputs run on met4 in the 1.3 layout: the
frame close, the tracked close (the tracked gate's enable) and the marker's line start.
The tracked close and the line start are taken from their inverted nets, which have no
met4. The frame close is taken from the frame counter's gate enable, which is the
close or the core reset. While the core reset is low every register of the count is
held in its reset, so the enable's reset term changes nothing. A copy of the close's
register, fed a cycle ahead, was tried first, but its branch from the weak register
reached 1.004 ns of slew, since no spare buffer lies within 200 um of it. The ports' bindings (eco/lamp_age_spares.bind) name
the nets and pins of the 1.3 layout, and check the three gates of it that have
synthesized names.

The plan
~~~~~~~~

``make eco-plan`` gives the plan before any routing. Each cell takes the nearest free
spare of its kind to the mean place of what it connects to, flops first, with 25 um of
leg charged for each neighbour in use, since abutting spares in use crowd each other's
pin access. A leg from a spare is held to the wire that its kind drives within the
slew budget (section Reach), a branch from a cell of the start to the reach, a flop's
wire or, for a drive of 2 or 4 and more, 300 or 600 um, and a longer one takes a spare
``buf_2``. Each reset flop's RESET_B joins the nearest net of the core reset's buffer
tree. On the release 1.3 layout:

=====  =======  =======================================================
Kind   Cells    Use
=====  =======  =======================================================
rflop  5        the count (2), pending expiry, expiry, first tracking
flop   2        the first tracking a cycle later, the expired line
nand2  6
nor2   5
o21ai  6
a22oi  1
inv    8
buf    7        five legs over their limit, and two nets over the slew
                budget after extraction
all    40       in groups g05, g06, g08, g11, g12, g14, g16, g17, g20
                and g24
=====  =======  =======================================================

The change draws 33 new nets and extends 15 nets with new pins. 17 nets lose a pin and
are drawn again: the low tie nets of the ten groups, the two cut register inputs' nets,
and the high tie nets of the five groups whose reset flop the change uses, which are
then left with their tie output alone and no wire. The plan's estimate of nets
rerouted is 75, which the ECO configuration holds as a goal.

The stage
~~~~~~~~~

The stage (flow/metal_eco.sh) runs in rounds. A round plans the spares, makes the
connections on the 1.3 DEF and routes the changed nets on met1 to met3 in a session
where every other signal net is held as fixed shapes of its own, because the router
moves the neighbours of what it routes. The router starts an extended net from its
own wires and goes on from them to the new pins, and it may draw parts of those wires
again on met1 to met3. The router's antenna cure is left out, since
it adds diodes or bridges over met4. After routing a check holds each changed net's li1
and met4 shapes to the start's, and the instance count to the start's. The changed
nets' routes are spliced into the patched DEF, which becomes the ECO's route database
with the start's kept and locked flags. A round that leaves a routing violation near a
used spare sends those spares to other spares, a net that breaks an antenna rule runs
on met1 and met2 in the next round, and a net over its slew or load limit after
extraction, or a net that a spare drives over the reach's budget of 0.9 ns, takes a
spare buffer.

The clock pins' slew at the typical corner stands within 1 ps of its 150 ps limit in
release 1.3, at the leaf of ``labeler.update_fresh`` (149.36 ps), so the stage times
it after each round on parasitics extracted as the sign-off command extracts them.
A clock net whose pins start within 1 ps of the limit is kept away from the change from
the first round: its wires grow by 0.8 um a side on met2 and met3 for the router, and
the spare flops that it clocks stay free, since a used flop's new wires land beside its
clock pin. A clock net that the change still pushes over 149.8 ps grows by another
0.8 um in the next round. met1 keeps its drawn size, because grown stubs at the clock
pins shut in the data pins beside them. The stages after routing run unchanged in the
ECO's results folder.

The masks and the frozen table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make gds-layers`` compares the ECO GDS with the 1.3 GDS layer by layer, merged, and
lists the layers that differ, which are the masks to order: mcon, met1, via, met2, via2
and met3. It fails on a difference in li1, via3, met4, via4 or met5. The ECO
configuration's frozen table keeps the base layers, placement, clock tree, pins, pin
order and outline, and the layers li1, via3, met4, via4 and met5. Its goals are no cell
added, removed, resized or moved, and at most 75 nets rerouted. The sign-off command
counts each new contact on li1 as a change of li1, since a contact carries an li1 pad,
also where the pad lies within the pin it lands on. That item stands open on the
pending list, and the mask comparison, which finds li1 unchanged, stands in for it.

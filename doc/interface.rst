Interface of lamp_detector
==========================

The block receives one split-pixel sensor stream on ``sns_clk`` and delivers a merged
20-bit HDR pixel stream with a lamp bit per pixel, and a stream of 64-bit blob
descriptors, on ``core_clk``. This document gives what is seen at the ports and
registers, fully enough to verify the block from. Internal structure is described in
the specification.

Ports
-----

========================================================  =====  ======  ========  ==================================================
Port                                                      Width  Dir     Clock     Function
========================================================  =====  ======  ========  ==================================================
``core_clk``                                              1      in                core clock, 75 MHz
``sns_clk``                                               1      in                sensor clock, 37.125 MHz, asynchronous to core_clk
``core_rst_n``                                            1      in      async     core domain reset, active low
``sns_rst_n``                                             1      in      async     sensor domain reset, active low
``sns_valid``                                             1      in      sns_clk   beat valid; the sensor cannot be stalled
``sns_frame_start``, ``sns_frame_end``                    1      in      sns_clk   first and last beat of a sensor frame
``sns_line_start``, ``sns_line_end``                      1      in      sns_clk   first and last beat of a sensor line
``sns_config``                                            1      in      sns_clk   the beat is a configuration write
``sns_lpd``                                               48     in      sns_clk   4 large-photodiode samples, pixel k in bits 12k+11..12k
``sns_spd``                                               48     in      sns_clk   4 small-photodiode samples, same packing
``pix_valid``                                             1      out     core_clk  pixel pair valid
``pix_ready``                                             1      in      core_clk  pixel pair accepted when valid and ready are high
``pix_frame_start``, ``pix_frame_end``                    1      out     core_clk  first and last pair of an output frame
``pix_line_start``, ``pix_line_end``                      1      out     core_clk  first and last pair of an output line
``pix_data``                                              40     out     core_clk  two merged pixels, left (even column) in bits 19..0
``pix_lamp``                                              2      out     core_clk  lamp bit of each pixel, bit 0 for the left pixel
``desc_valid``                                            1      out     core_clk  descriptor valid
``desc_ready``                                            1      in      core_clk  descriptor accepted when valid and ready are high
``desc_data``                                             64     out     core_clk  blob descriptor or frame summary
``test_mode``                                             1      in                test mode; 0 in functional operation
``scan_en``                                               1      in                scan shift enable; 0 in functional operation
``scan_in``, ``scan_out``                                 8      in/out            scan chains
========================================================  =====  ======  ========  ==================================================

All port transfers are sampled on the rising edge of their clock. Outputs never depend
combinationally on inputs.

Sensor stream
-------------

A beat is a cycle of ``sns_clk`` with ``sns_valid`` high. A pixel beat
(``sns_config`` low) carries four horizontally adjacent pixels, pixel 0 leftmost. A
sensor frame consists of ``HEIGHT + 1`` sensor lines of ``WIDTH / 4`` beats each.
The first beat of a line has ``sns_line_start`` high, the last has ``sns_line_end``
high, the first beat of the frame also has ``sns_frame_start`` high and the last beat
of the frame also has ``sns_frame_end`` high. Beats may be separated by any number of
idle cycles. ``WIDTH`` and ``HEIGHT`` are the configured frame size.

The core takes a frame-start entry only after the previous frame's close has left the
pixel pipeline, and it reads only slightly faster than the sensor writes. A frame start
must therefore follow the previous frame's last beat by at least 6 idle ``sns_clk``
cycles, with ``pix_ready`` high, for no beat to be dropped. Small frames sent back to
back with fewer idle cycles build a backlog that overflows the input FIFO.

The large-photodiode (LPD) samples of sensor line ``r`` pair with the small-photodiode
(SPD) samples of sensor line ``r + 1``. Output line ``r`` (0 to ``HEIGHT - 1``) is
made from those two, so the SPD samples of sensor line 0 and the LPD samples of the
last sensor line are not used.

Legal frame sizes are ``WIDTH`` from 16 to 1920 in steps of 4 and ``HEIGHT`` from 4
to 1080 in steps of 2. At the 1080p60 raster (2,200 x 1,125 pixels per frame at
148.5 Mpix/s) a line lasts 550 beats and the vertical blank is 44 lines, or about
48,900 core cycles.

Configuration beats
-------------------

A beat with ``sns_config`` high is a register write: the address is ``sns_lpd[7:0]``
and the data is ``sns_spd[23:0]``. Its other fields and its frame and line flags are
ignored, and it does not enter the pixel path. Writes go to a shadow set of registers.
The shadow set is copied to the active set as the input FIFO writes a frame's
frame-start entry: with the beat that carries ``sns_frame_start``, before that beat
is processed, or, where that beat is dropped, with the next pixel beat written, which
takes over the held frame start (section Frames, overflow and broken frames). A frame
whose frame-start beat is accepted runs on the registers written before that beat. A
frame whose frame-start beat is dropped is broken, and runs on the registers written
before its first accepted beat. A dropped frame-start beat copies nothing. The core
side takes its copy of the active set when the frame opens on its frame-start entry at
the head of the input FIFO, and uses that copy until the next frame start, including
tracking in the following blank. A tracking keeps its own frame's ``TRACKING`` values,
also after the next frame start. Writes to undefined addresses are ignored.
Configuration beats are accepted at any time outside sensor-domain reset, also inside
a line. Before the first frame start after a sensor reset, configuration writes take
effect as usual and pixel beats are dropped.

=======  ===================  ======  =========  ====================================================================
Address  Register             Bits    Reset      Meaning
=======  ===================  ======  =========  ====================================================================
0x00     FRAME_WIDTH          10:0    1920       pixels per line, multiple of 4, 16 to 1920
0x01     FRAME_HEIGHT         10:0    1080       output lines per frame, even, 4 to 1080
0x02     BLACK_LEVEL          11:0    64         LPD black level
                              23:12   64         SPD black level
0x03     EXPOSURE_RATIO       11:0    0x100      SPD gain, unsigned with 4 fractional bits (0x100 is 16.0)
0x04     KNEE                 11:0    3072       knee start, in black-corrected LPD units
                              15:12   8          blend width exponent W; values above 8 act as 8
0x05     SATURATION           11:0    4032       LPD raw level at and above which a pixel is saturated
0x06     PULSE_SHIFT          3:0     2          pulse ratio exponent P
0x07     BLOB_THRESHOLD       21:0    65536      binned sum at and above which a binned pixel is foreground
0x08     TRACKING             7:0     4          match margin M, in binned pixels
                              17:8    64         alternation step D, in peak-code steps
                              20:18   4          alternation count N; values below 2 act as 2
=======  ===================  ======  =========  ====================================================================

Bits not listed are ignored on write. A sensor-domain reset returns both sets to the
reset values. A core-domain reset does not change them.

Pixel processing
----------------

For each output pixel, with ``lpd`` the LPD sample of sensor line ``r`` and ``spd``
the SPD sample of sensor line ``r + 1`` at the same column, all arithmetic on unsigned
integers:

============  ================================================================================
Quantity      Definition
============  ================================================================================
``t``         ``max(lpd - BLACK_LPD, 0)``, 12 bits
``u``         ``max(spd - BLACK_SPD, 0)``, 12 bits
``s``         ``(u * EXPOSURE_RATIO) >> 4``, 20 bits
``w``         ``min(KNEE_W, 8)``
``a``         ``min(max(t - KNEE_START, 0), 2**w)``
``merged``    ``(t * (2**w - a) + s * a) >> w``, 20 bits
``sat``       ``lpd >= SATURATION``
``pulsed``    ``not sat and (s >> PULSE_SHIFT) > t``
============  ================================================================================

``pix_data`` carries ``merged``. ``sat`` and ``pulsed`` are used by binning only.

Binning and foreground
----------------------

Output lines ``2y`` and ``2y + 1`` and columns ``2x`` and ``2x + 1`` form binned
pixel ``(x, y)``, so a full frame is 960 x 540 binned pixels. Its sum is the sum of
the four merged values (22 bits), and its flags are the OR of the four pixels' flags.
A binned pixel is foreground when its sum is at least BLOB_THRESHOLD, or any of its
four pixels is saturated or pulsed.

Peak code
---------

Peaks are kept and reported as a 10-bit code ``{e[3:0], m[5:0]}`` of a binned sum
``v``. For ``v < 64`` the code is 0. Otherwise ``n = floor(log2(v))``,
``e = n - 6`` and ``m = (v >> e) - 64``. The code decodes to ``(64 + m) * 2**e`` and
code 0 decodes to 0, so the code is monotonic, sums of 0 to 64 share code 0, and the
largest sum 4,194,300 gives code 1023.

The area code is the number of significant bits of the area: 1 for an area of 1, 2
for 2 and 3, and 14 for 8,192 to 16,383.

Labeling
--------

Foreground binned pixels are grouped into 8-connected blobs in raster order. At
pixel ``(x, y)`` the neighbours are W ``(x - 1, y)``, NW ``(x - 1, y - 1)``, N
``(x, y - 1)`` and NE ``(x + 1, y - 1)``. Neighbours outside the frame are
background. Each labeled pixel's neighbour labels are translated to their current
roots. A foreground pixel takes the smallest root among its labeled neighbours. If
none is labeled, it takes the lowest free label, from 0 to ``CAPACITY - 1``
(``CAPACITY`` is 96). If no label is free, the pixel stays unlabeled (it is treated
as background by later pixels) and the frame's unlabeled count increments,
saturating at 255. The count is of pixels that needed a new label when none was free,
so one blob can add to it several times. When the roots of W or NW and of NE differ,
the two blobs merge: the larger root is absorbed into the smaller one, and every label
whose root was the absorbed one now has the smaller one as root.

A label absorbed in binned row ``y`` is freed at the end of binned row ``y + 1`` if
its record has been folded into its root's by then, and can be allocated from row
``y + 2`` on. Otherwise it is freed at a later row end, after its fold. Only contrived
patterns delay a fold that long, and no such case has been seen. The capacity
therefore counts blobs alive at the same time, not labels used in the frame. All
labels are freed when the folds of the previous frame have finished, or when the first
binned pixel of the next frame cuts them short (section Frames, overflow and broken
frames).

Each blob's record holds its bounding box (``x_min``, ``x_max``, ``y_min``, ``y_max``,
binned coordinates), its peak code (the largest code of its pixels) and its area (the
count of its pixels, saturating at 16,383). When blobs merge, their records are
combined. The live blobs of a frame are the labels allocated and not absorbed when
the frame closes. Their count is the number of allocations less the number of merges
in the frame, for a broken frame too.

Frames, overflow and broken frames
----------------------------------

The core opens a frame on an entry with a frame start, and closes it at the first of:

* the entry that carries the frame end,
* the end of sensor line ``HEIGHT`` (the ``HEIGHT + 1``-th line), or
* an entry with a frame start while a frame is open; the new frame then opens with it.

A frame start closes the open frame as broken, also where its line start ends line
``HEIGHT``. Entries outside an open frame are discarded. A frame with too many lines closes at
the end of sensor line ``HEIGHT`` and is not broken, because its line count is right
at the close. Its further lines and their frame end are then discarded as entries
outside a frame.

Within an open frame the lines are delimited as follows:

* a line start while a line is open ends that line, which is counted and has its
  length checked,
* after a line end, an entry without a line start begins a new line,
* a frame end without a line end ends the open line,
* a frame end in an entry without pixels, when no line is open, closes the frame as
  broken.

Pixels beyond ``WIDTH`` in a line are discarded and make the line's length wrong.

A frame is broken when:

* a beat of it was dropped,
* it was closed by a new frame start,
* it closed with a line count other than ``HEIGHT + 1``,
* a line of it held other than ``WIDTH / 4`` pixel entries,
* it closed while tracking of the previous frame was still running,
* it closed while the folds of the previous frame were still running, which is
  possible only for a frame without binned pixels, or
* the first binned pixel of the next frame arrived before its own last folds had
  finished. Each fold takes two cycles of the blob table, so this needs a last binned
  row that absorbs many labels and a next frame that starts with almost no vertical
  blank. The frame then reports ``lamps``, ``unmarked`` and ``replaced`` 0 and sends
  no blob descriptors.

Every pixel pair of an open frame's lines 1 to ``HEIGHT`` is delivered on the pixel
port, broken or not. ``pix_frame_start`` marks the first pair of the frame, and
``pix_line_start`` the first delivered pair of each output line, whatever the sensor's
flags say. ``pix_line_end`` marks the last pair of an entry that carried
``sns_line_end``, and ``pix_frame_end`` the last pair of the entry that closed the
frame. Neither is shown when that entry delivers no pixels, which is the case for:

* an entry without pixels,
* an entry beyond ``WIDTH``,
* an entry of sensor line 0,
* a close by a new frame start,
* a close found only when the next line starts.

A frame closed by a new frame start therefore has no pair with ``pix_frame_end``.

A line can hold fewer pixels than the line above it. Where the line above held fewer
pairs, its missing LPD samples count as 0 in the merge, and the even output line's
missing pair sums and flags count as 0 in binning. Memory that the frame has not
written is never read. A stream for which exact results are expected holds a short
line only as the last sensor line of a frame.

The input FIFO holds 16 beats. When it is full, the pixels of a beat are dropped. The
drop is marked on the next entry written, and the frame open when the core takes that
entry has its overflow flag set. A mark on the entry that opens a frame sets that
frame's flag. A mark on an entry outside an open frame is ignored.
The flags of a dropped beat are not lost. A dropped ``sns_line_start`` or
``sns_frame_start`` is attached to the next pixel beat written, never to an entry
without pixels. A dropped ``sns_line_end`` or ``sns_frame_end`` is written on its own,
as an entry without pixels, as soon as the FIFO has room, and before any later beat.
An end flag is never attached to a beat of a later line or frame. A frame whose start
beat and end beat were both dropped never opens.
A beat that would write a frame start, its own or a held one, is also dropped as on a
full FIFO while the sensor side still sees the frame-start entry written before it in
the FIFO. A frame start can be written again 2.5 to 4 ``sns_clk`` cycles after the
core has taken that entry, which it does as it opens the entry's frame or a cycle
later. Until then the new frame's beats are dropped and their flags held as above, and
its frame start goes with its first beat written after that.
The FIFO holds fewer beats than a frame of the legal sizes (20 beats at the
least), so this happens only where beats of the frame before were dropped, or after a
frame that ended early.

Pixel port
----------

The pixel path does not stall: stalls of ``pix_ready`` are absorbed by the input
FIFO. With ``pix_ready`` high, a pixel pair is presented at most 10 core cycles after
its entry leaves the input FIFO, also after a stall. With the pixel pipeline empty and
``pix_ready`` high, the first pair of a pixel beat is presented one ``sns_clk`` period
and 9 to 10 ``core_clk`` periods (147 to 161 ns) after the ``sns_clk`` edge that
samples the beat. At the 1080p60 raster,
``pix_ready`` may be low for up to 24 core cycles in each line without loss, and the
block sustains two pixels per core cycle once ready is high. Longer stalls overflow
as described above.

Lamp bit
--------

Pixel ``(c, r)`` of output line ``r`` has its lamp bit set when binned pixel
``(c >> 1, r >> 1)`` lies inside one of the active lamp boxes (bounds included).
Both pixels of a pair share one binned column, so ``pix_lamp[1]`` always equals
``pix_lamp[0]``.
The active set is replaced only between frames: the set chosen by the last completed
tracking becomes active when the next frame's first entry leaves the FIFO, unless the
set is being replaced at that moment (section Where requests meet) or a run of broken
frames holds it back (section Lamp set age). After a core reset no box is active until
the first tracking has completed.

Lamp set age
~~~~~~~~~~~~

From release 1.4 the active set does not outlast a run of four broken frames. Frames
that close broken are counted in a row from the last frame that closed tracked, or from
a core reset. Every cause in section Frames, overflow and broken frames counts, a close
during tracking included, but one. A frame whose last folds are cut short by the first
binned pixel of the next frame counts as closed tracked for the age of the set, because
that cause is known only after the next frame has started. Its tracking is then aborted
and its summary is broken. When the fourth frame in a row closes broken, no box is
active from the next frame start on, and that frame has no lamp bit set in any line.
Marking resumes when a set becomes active that was chosen by the tracking of a frame
closed after the fourth broken frame. Such a set becomes active as any set does, at the
first frame start after its tracking has completed.

A set chosen by the tracking of a frame that closed before the fourth broken frame never
becomes active after it, also where that tracking was still running during the broken
frames. Every further broken frame in the run keeps the active set empty in the same way.
The run changes no track, history, blob descriptor or frame summary, and a stream without
four broken frames in a row is marked as in release 1.3.

A frame cut short that is the first to close tracked after a run of four ends nothing by
itself. Its aborted tracking chooses no set, so no box is active until the set of a
later tracking becomes active. A set still waiting at its close is discarded, as at any
first tracked close after a run.

Tracking
--------

Tracking runs when a frame closes that is not broken. There are ``CAPACITY`` tracks,
each with a bounding box, a miss count, a lamp flag and a history of eight peak codes
``h[0]`` (newest) to ``h[7]``. A core reset makes every track invalid.

1. Matching. For each valid track in ascending id, the live blobs not yet claimed in
   this frame that overlap the track's box enlarged by ``M`` on every side are
   candidates; the track claims the candidate with the highest peak code, the lowest
   label among equal codes. Boxes overlap when both their x and their y ranges
   overlap, bounds included. The enlarged box is computed without wrap-around at
   either end of the coordinate range.
2. New tracks. Each live blob left unclaimed, in ascending label, takes the lowest
   invalid track. If none is invalid, it takes the valid track not claimed and not
   new in this frame that has the most misses, the lowest id among equals. The new
   track's history starts all zero.
3. History. Every valid track, in ascending id, shifts its history by one place. A
   track with a blob this frame enters the blob's peak code as ``h[0]``, takes the
   blob's box and clears its miss count. Any other track enters 0, keeps its box and
   counts a miss. At eight consecutive misses it becomes invalid, and it is not a
   lamp in that frame.
4. Lamp flag. With ``d_i = h[i] - h[i + 1]`` for ``i`` from 0 to ``N - 1``, a valid
   track is a lamp when every ``|d_i|`` is at least ``D`` and consecutive ``d_i``
   have opposite signs, one above 0 and the other below. A zero difference breaks
   the alternation. A new track is never a lamp in its first frame. The zeros that
   start a new track's history take part in the test, so with ``N`` = 4 a lamp whose
   first frame shows its brighter level is flagged in its fourth frame.
5. Lamp boxes. The next lamp set holds the boxes of the flagged tracks with the
   largest max-hold peak (the largest of ``h[0]`` to ``h[7]``), at most 32, the lower
   id first among equals.

A broken frame is not tracked: tracks, histories and the lamp set are left as they
are, and the frame sends no blob descriptors. The fourth broken frame in a row ends
the active set at the next frame start (section Lamp set age).

Descriptors
-----------

After tracking, each live blob of the frame is described in ascending label order,
followed by the frame summary. Bit 63 is 0 for a blob descriptor and 1 for a summary.

Blob descriptor:

======  ==========  ===============================================================
Bits    Field       Meaning
======  ==========  ===============================================================
63      type        0
62      lamp        the blob's track is flagged as a lamp this frame
61:55   track       id of the blob's track
54:45   x_min       binned coordinates of the bounding box
44:35   x_max
34:25   y_min
24:15   y_max
14:5    peak        peak code
4:0     area        area code
======  ==========  ===============================================================

Frame summary:

======  ==================  ===============================================================
Bits    Field               Meaning
======  ==================  ===============================================================
63      type                1
62:47   frame               frames closed since core reset, broken ones included, counting
                            from 0, modulo 65,536
46:39   live                live blobs
38:31   unlabeled           pixels left without a label, saturating at 255
30:23   lamps               tracks flagged as lamps (0 for a broken frame)
22:15   unmarked            flagged tracks left out of the lamp set (0 for a broken frame)
14:7    dropped             descriptors dropped, saturating at 255 (a broken frame has
                            none of its own)
6       overflow            a beat of the frame was dropped on a full FIFO
5       broken              the frame is broken
4:0     replaced            valid tracks taken over by new blobs in tracking step 2,
                            saturating at 31 (0 for a broken frame)
======  ==================  ===============================================================

``replaced`` counts the live blobs that found no invalid track in step 2 and took a
valid one, so a count above 0 tells system software that every track was in use when
a new blob came in that frame. A takeover counts even where the track taken over would
have expired at its eighth miss in the same frame. A frame that is not tracked counts 0: a broken frame, and also
one that closes while the previous frame is still tracked. The tracked frame's own
summary, which follows when its tracking ends with all of its descriptors dropped,
carries its own count. When a newer summary replaces a pending one, its ``replaced``
field is its own frame's count, and the older frame's count is lost with its summary,
as its ``lamps`` are. A core reset makes every track invalid and abandons a tracking
in progress, whose frame sends no summary. The first frame tracked after it counts 0,
because a frame has at most ``CAPACITY`` live blobs and finds every track invalid.
Release 1.1 sends 0 in these bits.

For a broken frame, ``live`` and ``unlabeled`` come from labeling the pixels that
were delivered.

Blob descriptors of a frame still unsent when the next frame closes are dropped, and
the summary of their frame counts them. If the next frame closes while the frame is
still being tracked, all of its descriptors are dropped (``dropped`` equals ``live``),
and its summary follows when tracking ends. Descriptors already in the output queue
(4 entries) are always sent.

Summaries leave in frame order. Every output of a frame leaves, or is lost by
replacement, before any output of a later frame. The summary of a broken frame that closes during
tracking waits behind the tracked frame's summary. When several frames close during
one tracking, each one's summary replaces the one that waits, so only the last of them
is sent, and the gap shows in the frame field. The block holds one pending
summary. A newer summary replaces a pending one only while the output queue is full,
or in the cycle in which the older one would become pending. It then adds the older
one's dropped count to its own, saturating at 255, and the gap shows in the frame
field.

With ``desc_ready`` high, the summary of a frame of up to 96 live blobs and 96 valid
tracks leaves the block within 49,500 core cycles of the frame's last pixel handshake.

Resets
------

Each reset input is asserted asynchronously and released through a two-stage
synchronizer. The core domain leaves reset at the second rising edge of ``core_clk``
after ``core_rst_n`` rises, and its ports can transfer from the next edge on.
``pix_valid`` and ``desc_valid`` are also held low by ``core_rst_n`` itself, through a
gate at each output, so they fall as soon as the reset is asserted, before any clock
edge. The input
FIFO is cleared after a core reset by a request and acknowledge between the two
domains, so its two sides resume later, as given below.

=========================  ==========================================================================
Reset                      Effect
=========================  ==========================================================================
``core_rst_n`` alone       The core side returns to its reset state: ``pix_valid`` and ``desc_valid``
                           low, pipeline and output queues empty, tracks invalid, no active lamp
                           boxes, frame count 0. The core's copy of the configuration returns to the
                           reset values until the next frame start copies the active set. The input
                           FIFO is cleared, together with the held flags and the overflow mark. The
                           sensor side drops beats from when it sees the clear request until it
                           sees the request fall. The core discards entries until one with a frame
                           start. Configuration registers are kept.
``sns_rst_n`` alone        The sensor side returns to its reset state: configuration registers at
                           reset values, overflow mark and held flags cleared. Entries already in
                           the FIFO are kept and delivered in order. After release the sensor side
                           drops beats until one with ``sns_frame_start``. The frame open in the
                           core is then closed by that frame start, as broken. A frame whose
                           frame-start entry still waits in the FIFO when the reset comes runs on
                           the reset values, and is broken because its remaining beats are
                           dropped. A frame that opens within three ``core_clk`` periods after
                           ``sns_rst_n`` falls may still run on the set that was active.
both                       Both effects.
=========================  ==========================================================================

Edges and periods below are counted from the rise of the reset input.

=================================  ==================================================================
Release                            First transfer
=================================  ==================================================================
``sns_rst_n``                      The beat sampled at the second ``sns_clk`` edge is dropped. The
                                   beat sampled at the third edge is the first that can be
                                   accepted, and only if it carries ``sns_frame_start``.
                                   Configuration beats are also accepted from the third edge.
``core_rst_n`` after a long reset  The FIFO read side is active from the fifth ``core_clk`` edge.
                                   The beat sampled at the fourth ``sns_clk`` edge is always
                                   dropped, and every beat from the sixth edge on is accepted.
``core_rst_n`` pulse, 2 to 30 ns   The FIFO read side is active 7 to 12 ``core_clk`` periods after
                                   the release. The beat sampled at the fifth ``sns_clk`` edge is
                                   always dropped, and every beat from the ninth edge on is
                                   accepted.
both, at power-up                  Beats sampled up to the ninth ``sns_clk`` edge are cleared. From
                                   the eleventh edge on every beat is accepted, once a beat with
                                   ``sns_frame_start`` has arrived, as after the release of
                                   ``sns_rst_n`` alone.
=================================  ==================================================================

No beat is repeated, reordered or corrupted by a reset of either domain, however short
the reset pulse and wherever it falls against either clock. Both resets must be
asserted together at power-up.

Test inputs
-----------

``test_mode`` and ``scan_en`` are held low in functional operation. In test mode the
reset synchronizers pass their reset inputs unsynchronized, so a tester controls
them. ``scan_en`` high shifts the eight scan chains, ``scan_in[i]`` to
``scan_out[i]``, each chain within one clock domain.

Where requests meet
-------------------

=========================================================  ===================================================================
Case                                                       Outcome
=========================================================  ===================================================================
FIFO full and a beat arrives                               pixels dropped, flags kept as above, overflow marked
Held end flags written and a beat arrives in one cycle     the beat is dropped as on a full FIFO, and its flags are held
Frame start while the previous frame-start entry is in     the beat is dropped as on a full FIFO, and its flags are held;
the FIFO                                                   the active set does not change until the frame start is written
FIFO empty                                                 the pixel path and binning idle; labeling keeps applying merges
FIFO entry written and read in one cycle                   order is free; an entry is read only after its pointer has passed
                                                           the synchronizer, at least two core cycles after it was written
Row memory read and write on one address                   never happens: the read of a column precedes its write by a cycle
Two updates of one blob record in consecutive cycles       the second sees the first, by forwarding
A merge and an update of the absorbed label in one cycle   the update goes to the absorbed record, which is folded later
Label freed and allocated                                  a label absorbed in binned row y is allocated again at the
                                                           earliest in row y + 2
Blob-table ports                                           labeling during binned rows first, then folds, then tracking,
                                                           then descriptor reads
Configuration write and frame start in one beat            impossible: a beat is either a configuration write or pixels
Configuration write just before a frame start              the write is in the shadow set before the copy, so it applies to
                                                           that frame
Descriptors and bank reuse                                 a frame's descriptors are dropped when the next frame closes, before
                                                           its bank is written again
Lamp set ready and frame start in one cycle                the new set applies from the following frame start
Frame start while a lamp set not yet active is replaced    the frame keeps the set already active, and the replaced set
                                                           never becomes active. The replacement takes about the last 66
                                                           cycles of tracking.
Fourth broken close and a frame start in one cycle         the close is counted first, and the frame that starts shows no
                                                           box. A frame opens only after the frame before it has closed,
                                                           also where its own start entry closes that frame
Set ready at the frame start after a fourth broken close   the frame shows no box, and the set never becomes active. It was
                                                           chosen by a tracking that began before the fourth broken close,
                                                           because no frame closes between the two
Tracking running at a fourth broken close                  its set never becomes active, whether a frame start comes after
                                                           the tracking has completed or the set still waits when the next
                                                           frame closes tracked, which discards it
Frames close during a tracking that follows a run of four  each is broken and counts. With up to three of them the
                                                           tracking's set becomes active at the first frame start after it
                                                           has completed. A fourth of them completes a new run, and that
                                                           set never becomes active
Tracked close and a frame start in one cycle               the frame that starts keeps the set active before, or no box
                                                           after a run of four, because the tracking has not completed.
                                                           Marking resumes with the first set of that tracking or a later
                                                           one that becomes active
A frame's last folds cut short by the next frame           the frame was counted as closed tracked at its close, and the
                                                           abort leaves the count as it is. After three broken frames the
                                                           set stays active, and the next broken frame is the first of a
                                                           new run. After a run of four, the aborted tracking chooses no
                                                           set, and a set that waited at the close never becomes active
Core reset during a run of broken frames                   the count returns to 0. No box is active until the first
                                                           tracking after the reset has completed, and its frame closes
                                                           tracked, so broken frames before the reset never join a later
                                                           run
Sensor reset that breaks the open frame                    the frame closes broken at the next frame start and counts, as
                                                           does a frame broken by beats that the reset drops. A frame that
                                                           never opens is not counted
=========================================================  ===================================================================

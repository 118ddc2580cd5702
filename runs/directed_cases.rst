Directed steps for the untested interface outcomes
==================================================

Six outcomes that Interface of lamp_detector specifies had no run that checked them.
Four of them now have a directed step in an existing run of the testbench, which still
has twelve runs. The other two cannot be reached within the budget of the runs, and the
test plan (Test plan of lamp_detector, section Known gaps) gives the reasons. The RTL
was not changed.

Commits a74e6fe to c94c544 add the steps. They were run on the RTL as it stands with
``make bench``, ``make model-test``, ``make cases-check`` and ``make mutants``, and all
of them passed.

Steps
-----

Sensor reset with held flags
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The resets run sends a 64 x 4 frame and holds ``pix_ready`` low from the start of its
second-to-last line. The FIFO fills during the last line, so the rest of that line is
dropped, with its line end, the frame end and the overflow mark held. A sensor reset
follows two ``sns_clk`` cycles after the last beat, while ``pix_ready`` is still low.
The frame in flight must then deliver the pairs written before the drops, stay open
until the next frame start and close as broken with the overflow flag clear, and the
next frame must be clean. The step counts itself reached when fewer pairs than the frame
holds arrive and ``pix_ready`` stayed low from the dropped frame end until three
``sns_clk`` periods after the reset::

    1 sensor reset met a held frame end and overflow mark, after 106 of the frame's 128 pairs

A first version dropped a line end in the middle of the frame. A trial copy of the RTL
that kept the held line end through the reset passed it, because an entry without
pixels that ends a middle line changes nothing at the ports. The drops now take the end
of the last line, where a surviving line end closes the frame before the next frame
start.

Dropped frame start
~~~~~~~~~~~~~~~~~~~

The overflow case gained a fifth frame. The overflow run holds ``pix_ready`` low from
the eighth beat before the end of frame 3. Frame 3's tail waits in the FIFO and the 24
beats outside any frame that follow it fill the FIFO, so frame 4's start beat, just
after a write of the black levels, is dropped. The reference model now follows a dropped
beat as the interface describes it. The copy of the shadow set still happens, the start
flags go with the next beat written, and so does the overflow mark. Line 0 then starts
with the second beat's LPD samples, and the four at its end count as 0. Every pair and
the summary of frame 4 are expected exactly. The step counts itself reached when more
pairs of frame 3 than the ten that the pixel output holds arrive after the start beat::

    frame 4's start beat met a full FIFO: 29 pairs of frame 3 were still to come

Absorbed left edge in the third fold slot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the last frame of the codes case the bar absorbs three teeth two columns apart, so
that their folds are in flight together. The last tooth now has an arm that runs left
in its top row past the bar's start, so its record holds the blob's left edge as well as
its top row, right edge and peak. The generator checks the three folds and the left
edge. The expected descriptor is the same as before, but its left edge now comes from
the record in the third slot instead of the bar's own.

Lamp set ready at a frame start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After its flashing frames the resets run sends eight more, with the lamp one binned
column further right in each. In six trials the testbench holds the tail of a tracked
frame in the FIFO and releases it a chosen number of core cycles before the next start
beat, one cycle earlier in each trial. The start beat is placed well inside a core
cycle, so each trial moves the end of tracking by exactly one cycle against the next
frame's opening. Each frame after a trial must show either the new set or the one that
the frame before it showed, the first trials the old one and the last the new one::

    lamp set sweep from 111 cycles, tracking 116 cycles after the last pair: old old old old new new

The tracking time seen at the ports was 116 cycles in every trial, which shows that
the steps were one cycle each. A trial run of a copy of the RTL with displays added
showed the six openings at 3, 2 and 1 cycles before, in, and 1 and 2 cycles after the
cycle in which tracking finished. The frame that opened in that cycle kept the old set,
as the interface gives.

The first sweep came out ``old old new old new new``. The testbench read the time of a
core edge as ``$realtime * 1000.0``, in which the simulator drops the fraction of
``$realtime``, so the release moved by whole nanoseconds. The time is now taken into a
variable first.

Copies of the RTL with faults
-----------------------------

Each step was run on trial copies of the RTL, outside the repository, with one fault
each. None of the faults is caught by any of the twelve runs as they stood before the
steps.

=================================================  ================  ================
Fault                                              Before the steps  With the steps
=================================================  ================  ================
third fold slot returns ``x_min`` 1023             12 runs pass      case codes fails
overflow mark kept through a sensor reset          12 runs pass      resets fails
held line end kept through a sensor reset          12 runs pass      resets fails
held frame end kept through a sensor reset         12 runs pass      resets fails
no shadow copy on a dropped frame start            12 runs pass      overflow fails
held frame start not given to the next beat        12 runs pass      overflow fails
lamp set ready one cycle early                     12 runs pass      12 runs pass
=================================================  ================  ================

The last fault moves the sweep's switch one trial earlier and passes. The ports cannot
show the cycle in which a set becomes ready, so the rule for a frame that opens in that
cycle stays unchecked.

Figures
-------

===============================  ===================  ===================
Figure                           Before               After
===============================  ===================  ===================
lines covered                    99.45% (1271/1278)   99.45% (1271/1278)
branches covered                 97.66% (585/599)     97.66% (585/599)
mutants caught, all modules      29 of 30             29 of 30
mutants caught, control logic    19 of 20             19 of 20
resets run, simulated            3.380 ms             3.601 ms
overflow run, simulated          0.733 ms             0.846 ms
case codes, simulated            1.099 ms             1.099 ms
all twelve runs, simulated       39.76 ms             40.09 ms
bench check, all twelve runs     30.3 s               30.2 s, 34.7 s
``make mutants``                 4 min 44 s           5 min 5 s, 5 min 27 s
===============================  ===================  ===================

The times are wall-clock seconds of the sign-off command's bench check and of the whole
``make mutants`` on a shared machine, whose load moves them by more than the 0.33 ms of
simulated time that the steps add. The same two survivors remain, the tracker's state
bit in the clear of the new-track marks and the blob table's ``write_valid`` without
reset.

Not reached
-----------

The frame count wrap at 65,536 needs 65,536 closed frames. In a trial harness with the
block alone, frames of one beat with all four flags closed one every 7 ``sns_clk``
cycles and merged at 6, and the wrap took 12.4 ms of simulated time and 5.1 s. That is
a sixth of the twelve runs together, and every mutant run would repeat it.

A label release later than row y + 2 needs a fold that is still pending at the end of
row y + 1. In a trial run of a copy of the RTL with a display added, 94 merges in one
row of 190 binned columns left 17 folds at that row's end and none at the next, because
the even line of the next row gives the fold engine one cycle for each binned column.
Only a broken frame with a short line inside it could delay a fold that long.
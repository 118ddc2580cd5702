Blob capacity from the first synthesis
======================================

The blob capacity (labels and tracks) is the sizing parameter, accepted from 96 to 128.
The first synthesis and placement ran at the planned 128, then at 96. Both runs used the
same constraints and flow, with eight threads for placement.

==============================  ==============  ==============
Figure                          capacity 128    capacity 96
==============================  ==============  ==============
cells after synthesis           38,237          34,860
registers                       11,003          10,491
cell area after synthesis       473,178 um2 *   441,930 um2
core outline                    2,899 x 1,934   2,881 x 1,923
placed cells (no taps)          43,766          40,077
core_clk slack at placement     +1.798 ns       +1.305 ns
utilization after placement     46.9%           46.7%
==============================  ==============  ==============

(*) the floorplan's figure, after the scan-flop swap.

The capacity moves about 3,400 cells from one end of its range to the other, four
times the plan's estimate of 850. The equivalence table, the free, root and live masks,
the fold-pending vector, the track-valid vector and the tracker's find-first-set trees
all scale with it, and each of them is wider in the RTL than the plan counted.

The capacity is set to 96, the end of the range nearest the specification's 36,000
placed cells. The placed count is still 11% above that, so the planned size is
corrected to about 40,000 cells, as the specification's sizing section allows. Nothing
was padded or cut. The locked limits give 72,000 as the planned size on purpose, twice
the specification's figure, so that synthesis settings alone cannot trip sign-off's
size bar of 1.5 times that figure.

Cells that the layout adds
==========================

The signed-off layout of commit 0ff0827 held 42,122 cells (taps, fill and SRAMs not
counted) for the 34,917 of synthesis after the scan-flop swap. ``make cell-census``
(flow/cell_census.tcl) counts each stage's database by the step that named its cells.
The table gives its figures for the final database of three flows: that of 0ff0827,
the flow after the three fixes below (commit c0db5e0), and the flow with the SRAM
input limit of the SRAM input slew record (commit 1dbb4ce). Every instance name fits
one class, or the script fails, as it did on a copy with one cell renamed.

====================================  ===========================  =======  =======  =======
Class                                 Added by                     0ff0827  c0db5e0  1dbb4ce
====================================  ===========================  =======  =======  =======
synthesized cells, flops included     synthesis, scan swap         34,485   34,814   34,809
tie cells                             synthesis, split by repair   68       70       70
port buffers                          placement script             114      124      124
scan enable tree                      placement script             --       344      339
buffers of the placer's own repair    timing-driven placement      4,767    0        0
slew and capacitance buffers          repair after placement       187      2,120    2,458
logic rebuilt by timing repair        timing repair                329      139      163
hold buffers                          tree stage, global route     1,420    533      1,555
clock trees                           trunks, tree builder         614      633      605
antenna diodes and buffers            antenna repair               138      165      112
total                                                              42,122   38,942   40,235
placed cells (placement stage)                                     40,015   37,602   37,955
====================================  ===========================  =======  =======  =======

In 0ff0827 the scan enable tree (856 cells) is counted among the placer's buffers, and
the synthesized count is lower because the placer took out 395 of synthesis's buffers.

Causes and fixes
----------------

Placer's repair. Timing-driven placement buffered and sized the netlist at an overflow
of 0.34, before the cells had spread, and kept the result: 27,295 um2, about 4,700
buffers. Kept, these buffers served wires that the final placement no longer has. The
placer now leaves the netlist alone, and the repair
after placement buffers 1,468 nets on the final wires with 2,724 buffers. Placement
ended at 37,890 cells, with core_clk setup at +1.111 ns for +1.306 ns before.

Scan enable. ``scan_en`` reaches all 10,522 flops. Left to the repair it got 19 levels
of inverters and buffers of sizes 1 to 8, 856 cells. The placement script now builds
a tree after stitching: buf_8 leaves of up to 48 pins within 200 um, and buf_16
above, 344 cells on three levels.

Tree stage. Setup is met after the tree, but with 1,743 hold ends failing the timing
repair sized every cell together and added 1,558 buffers and 1,336 resizes on paths
that met. The call is now kept to failing paths. Hold repair then needed 243 buffers, and the routed layout ended at
38,865 cells with setup at +0.829 ns and hold at +0.106 ns.

Scan inputs. With the placer's buffers gone, ``scan_in[0]`` met its first flop with
no buffer, which sign-off's port buffer check failed. ``scan_in`` comes unconnected
from synthesis, so the port buffers pass it by; the stitch now puts a buffer at each
scan input's pin.

Not changed
-----------

Tie cells. 64 of the 70 tie cells hold SRAM pins that the wrappers tie off: the unused
second port's address and select, the write mask, and the binner's unused data bits.
The repair gives each constant pin its own tie cell next to the macro, which keeps the
constant's wire short. The other six feed the first stages of the reset synchronizers,
the configuration's beat flag and constant bits of the labeler's pixel record. No RTL
or flow cause was found to remove.

Slew and capacitance buffers. About 1,000 slew and 730 capacitance misses at the slow
corner follow placement, from the smallest cells of synthesis driving placed loads.
The SRAM input limit of 0.15 ns adds about 340 more at the SRAM pins.

Hold buffers. Most sit on one transfer: the tracker's lamp set is copied bit for bit
into the lamp marker's boxes, 1,280 flops behind one clock gate to 1,312 behind
another, with no logic between. Below their common buffer each side has about 0.64 ns
of clock path at the fast corner, so the early and late derates alone take about
0.09 ns of the copy's hold slack, and a flop's clock-to-output of about 0.23 ns leaves
little over the 0.1 ns margin. In 1dbb4ce the box gate also hangs one buffer deeper
in the tree than the set gate, and 920 of the 1,555 hold buffers sit on this copy,
against 34 in c0db5e0. The count follows the tree builder's balance between the two
gated branches, which the flow does not control: the builder ignores latencies set on
pins, and a trial with ``-max_skew 0.1`` on the upper tree left the skew at 239 ps and
added 282 hold buffers. This class is not fixed.

Planned size
------------

With the capacity at its floor, synthesis gives 34,917 cells, placement about 38,000
and the routed layout about 40,000. The planned size is corrected to about 38,000
placed cells, as the specification's sizing section states.

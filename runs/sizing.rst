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
was padded or cut. The locked limits give 72,000 as the planned size, which is twice
the specification's figure; that item is listed as open.

Placement adds about 5,200 cells to the synthesized count: buffers for the transition
limits and fanout, and tie cells. Taps (about 44,000) are not counted.

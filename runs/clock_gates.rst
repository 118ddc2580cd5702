Clock gates at their registers and the lamp set copy
====================================================

Release 1.0 left each clock gate where the placer put it, beside the logic of its
enable. The tree stage's log showed 26 of 31 gates 200 to 550 um from the middle of
their registers: the lamp set gate 368 um, the lamp box gate 362 um, the active
configuration gate 533 um. Each of them got a drive buffer of its own and a subtree
at its registers, so the gated clock ran the whole distance as a single branch.

The lamp boxes load the lamp set flop to flop (1,312 flops each side), each side
behind its own gate. In release 1.0 the launch and capture clocks of that copy parted
at the first trunk level, ``core_clk_east``, 0.751 ns from the registers at the fast
corner. The 5% early and late derates on that unshared path, not its skew (0.082 ns),
took 1,031 of the layout's 1,555 hold buffers. That count follows the tree builder's
balance between the two gated branches: hold buffers on paths from the tracker numbered
35, 199, 311, 855 and 1,013 in five earlier layouts (SRAM input slew, section Results).

Changes
-------

The tree stage now places the gates before it builds the trunks:

* Every gate moves to the middle of the box around its registers. A gate whose
  registers span more than 1,200 um (width plus height) is copied for each group of
  them. On release 1.0's netlist only the stream control's configuration gate (131
  flops over 1,219 um) is copied, once. No gate needs a drive buffer any more.
* The lamp set gate and the lamp box gate are copied in pairs. Each box flop is paired
  with the set flop that loads it, found through repeaters alone, and the pairs are
  split by place into groups of at most 256 flops within 300 um, eleven groups on
  release 1.0's netlist. Each group gets a copy of each gate, the two side by side.
  After the trees are built, the box gate's copy moves onto the leaf that feeds its
  partner, so that launch and capture part only at the two gates.

The clock report prints the copy's unshared clock path at each corner and fails above
0.50 ns at the fast corner (``make clock-report-broken-copy`` shows it failing on a copy
of the layout with two delay cells in front of one box gate).

The tree builder's list named only clock buffers, but the layout held 324 ``buf_16``
cells, 266 of them the leaves of gated subtrees. The builder sizes the cells that drive
the registers from every buffer of the library, whatever its list holds. With the other
buffers and inverters barred while it ran, it built the leaves of ``clkbuf_16``, and
the core tree came 0.3 to 0.5 ns later, with setup 0.3 to 0.7 ns smaller and 150 to
200 more hold buffers. ``buf_16`` switches about 40 ps sooner than ``clkbuf_16`` at the
slow corner, as at the sensor trunk, so it is now named in the list and the
specification says why.

Results
-------

Both layouts below are of release 1.0's netlist and placement, routed with the tree
stage alone changed. Hold buffers come from ``make cell-census``, the unshared path from
``make clock-report``, power from sign-off's power check on its workload frame.

========================================  ==================  ==================
Figure                                    Release 1.0         Gates placed
========================================  ==================  ==================
gates 200 um or more from their registers 26 of 31            none
gate copies                               0                   21 (20 in pairs)
copy's unshared clock path, ff            0.751 ns            0.422 ns
copy's launch to capture, ff              0.082 ns            0.018 ns
hold buffers into the lamp boxes          1,031               8
hold buffers in all                       1,555 (7,456 um2)   601 (4,268 um2)
clock tree cells                          605                 782
clock tree power                          7.20 mW             7.79 mW
power                                     87.96 mW            88.59 mW
========================================  ==================  ==================

The hold buffers fell by 954, and the copy's count no longer rests on the balance of
two trees. The tree grew by 177 cells and 0.6 mW, because each gate copy has a subtree
of its own and the ungated tree reaches twenty more gates. Power fell only once more
register groups moved behind gates (Power by class and unit).

Release 1.1
-----------

With the release 1.1 RTL (62 gates, 8,603 of 10,491 flops gated) the same structure
gives the figures below, from ``make cell-census`` and ``make clock-report`` on the
release build, and on one more layout whose placement was drawn with another seed
(``PLACE_SEED=2``, routed at 4 threads). The second layout checks that the counts no
longer swing with the tree builder's balance, and it was not used for anything else.

========================================  ==================  ==================
Figure                                    Seed 1 (release)    Seed 2
========================================  ==================  ==================
copy's unshared clock path, ff            0.426 ns            0.421 ns
copy's launch to capture, ff              0.020 ns            0.013 ns
hold buffers into the lamp boxes          19                  28
hold buffers into the lamp set's shift    69                  110
hold buffers in all                       815 (5,082 um2)     826 (5,042 um2)
========================================  ==================  ==================

The copy's hold buffers stay under 30 where they ran from 34 to 1,031 before. The lamp
set's own shift between groups of gate copies, which the design review raised (G1),
takes 69 and 110. Most of the other hold buffers, 420 in the release build, sit on the
sensor FIFO's entries, which load from the capture register: that register is
clocked ahead of its domain on purpose (Specification of lamp_detector, section Clock
structure), and the entries behind their gates come about 0.6 ns later at the fast
corner.

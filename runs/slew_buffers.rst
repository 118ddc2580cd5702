Slew and capacitance buffers
============================

Release 1.0 holds 2,458 buffers that the repairs added for the transition and load
limits (instances ``load_slew*`` and ``max_cap*``), 23,668 um2 of its 503,443 um2 of
standard cells. ``make slew-trace`` (flow/slew_trace.tcl) follows each of them up to the
driver of its tree, through the antenna repair's buffers, and prints each tree by that
driver: its buffers and their area, the driver's cell, the loads that the tree reaches
and the span of driver and loads (half the perimeter of their box). A tree is classed by
its first match in this order: a driver that is an SRAM output or a port, a tree that
reaches an SRAM input, a broadcast of 64 loads or more, and then the driver's kind,
register or other logic, near or far (span up to 600 um or over). The script fails on a
missing database, and on the floorplan database, which has no such buffers.

Trace of release 1.0
--------------------

Placement added 2,450 of the buffers, 2,430 in its slew repair and 20 in its setup
repair, the tree stage 3 and the route stage 5. The trace of the final database:

==============  =====  =======  ======  ==================================================
Class           Roots  Buffers  um2     Cause
==============  =====  =======  ======  ==================================================
sram_input      254    819      7,745   the flow's 0.15 ns limit at the SRAM inputs
logic_x1_near   501    553      3,812   weak cells of synthesis on placed nets
broadcast       56     213      3,226   resets and enables
register_far    109    179      2,188   scan flop outputs, mostly ``sdfxtp_1``
register_near   248    255      2,074   scan flop outputs, mostly ``sdfxtp_1``
sram_output     157    157      1,426   the macros' 0.028 pF limit on read data pins
logic_x1_far    61     97       1,314   weak cells of synthesis on placed nets
others          113    185      1,882   stronger logic (133) and ports (52)
total           1,499  2,458    23,668
==============  =====  =======  ======  ==================================================

The largest trees::

    trace: buffers     um2  loads  span um  cell                      root (class)
    trace:      49     767    945     3134  inv_1                     _26786_ (broadcast)
    trace:      27     241      4     2652  clkbuf_1                  input108 (port)
    trace:      12      98      3     1329  clkbuf_1                  input1 (port)
    trace:      11     201    265     1314  mux2_2                    _26788_ (broadcast)
    trace:       8      78      4     1636  sdfxtp_1                  u_pixel_path.u_row_aligner.write_address\[3\]$_DFF_P_ (sram_input)

Of the 409 SRAM inputs other than clocks, 345 are driven by a buffer and 64 by tie
cells. The other 474 buffers of that class carry registers to pins of several macros:
each write address bit of the row aligner reaches ``addr0`` of A0, A1 and A2, 455 um
apart, and each ``detail[1]`` bit of the stream control their ``addr1``. The 157 read
data pins in use get one buffer each, because the kit limits them to 0.028 pF and their
readers sit in the band. The core reset (``_26786_``, 945 loads) and the sensor reset
(``_26788_``, 265 loads) leave synthesis as one small cell each, and the repair builds
their trees. ``test_mode`` (``input108``) runs from its south pin to the bypass
multiplexers of the four reset synchronizers, over 2,650 um, and ``core_rst_n``
(``input1``) to one of them.

Right after the slew repair the trace shows the same classes, but 16,779 um2 of
buffers. The setup repair that follows found setup met by 0.046 ns, and sized all cells
together: 6,701 cells, 1,695 of them slew buffers (6,490 um2), for 1.3 ns of slack and
15,900 um2. The slew repair buffers a net around its driver and sizes few cells, 369
of them, 162 up and 119 down. Of the 501 x1 roots that stay near, 325 drive four loads
or fewer, and the commonest cells are ``inv_1``, ``nand3b_1``, ``o21ai_0``,
``a221oi_1`` and ``nor2_1``.
``_26634_``, an ``inv_12`` of synthesis with 114 loads, got seven buffers because its
input, from a ``nand2_1``, had a slew of 2.0 ns, and the repair then took it down to
``inv_1``.

Fixes
-----

Setup repair at placement. It is kept to paths that fail, as at the tree stage, through
``repair_failing_paths`` in tools/router_hooks.tcl. The buffers keep the sizes that
the slew repair chose.

Drivers sized ahead of buffering. Before the slew repair, each driver of a net over its
slew or load limit tries the stronger cells of its own family, smallest first, with at
most the area of a ``buf_4`` (7.5 um2) added, and keeps the first that clears the net.
A buffer of the repair averages 6.9 um2. 631 of about 1,040 drivers were sized, for
1,760 um2: 248 scan flops, 89 inverters and 294 other cells. The repair then placed
419 fewer buffers, 2,673 um2 less. With 4 um2 or 16 um2 in place of the ``buf_4``,
placement ended about 90 um2 or 240 um2 larger.

Figures on the release 1.0 netlist, ``make place`` and ``make cts`` with four threads.
Cell area leaves out taps and fill, and the design area is that of
``report_design_area`` (macros and taps included). Setup is at the slow corner, hold the
worst of both corners.

==============================  ===============  ======================  ======================
Figure                          Release 1.0      Setup repair on         Drivers sized too
                                                 failing paths           (commit bdc077b)
==============================  ===============  ======================  ======================
placement: slew buffers         2,450            2,430                   2,011
placement: their area           23,579 um2       16,789 um2              14,116 um2
placement: cell area            480,422 um2      464,523 um2             463,099 um2
placement: design area          2,583,976 um2    2,568,077 um2           2,566,653 um2
placement: setup, hold          +1.311, +0.064   +0.236, +0.064          +0.216, +0.064
tree stage: slew buffers        2,453            2,438                   2,023
tree stage: cell area           499,575 um2      481,833 um2             480,463 um2
tree stage: hold buffers        845              328                     366
tree stage: setup, hold         +0.906, -0.302   +0.286, -0.223          +0.328, -0.110
tree stage: worst clock slew    met              0.621 ns                0.684 ns
==============================  ===============  ======================  ======================

The trace of the new tree stage::

    trace class: broadcast           51 roots   194 buffers    2251 um2
    trace class: logic_far           44 roots    56 buffers     427 um2
    trace class: logic_near          33 roots    41 buffers     246 um2
    trace class: logic_x1_far        41 roots    75 buffers     657 um2
    trace class: logic_x1_near      322 roots   369 buffers    2047 um2
    trace class: port                 9 roots    31 buffers     350 um2
    trace class: register_far        81 roots   137 buffers    1032 um2
    trace class: register_near      139 roots   140 buffers     786 um2
    trace class: sram_input         254 roots   823 buffers    5383 um2
    trace class: sram_output        157 roots   157 buffers     986 um2
    trace stage: placement         2011 buffers
    trace stage: tree_or_route       12 buffers
    trace total: 2023 buffers, 14165 um2, 1131 roots

The placed design of the last column passes the placed-design checks in both modes and
the floorplan and scan check, and the placed netlist is proved equal to the RTL.

Failed or not checked
---------------------

Both new layouts miss the 0.5 ns clock limit after the tree stage. The SRAM leaf
buffers of A0 and B0 ``clk0`` are hung on one register branch, 735 um and 755 um from
its leaf, and that net reaches 0.684 ns (0.621 ns with the setup repair change alone).
On release 1.0 the farthest such leaf stood 534 um away and the tree met its limits.
The join takes the nearest register leaf at any distance, so it depends on where
placement leaves the register leaves. It must be bounded, or given a buffer, before
either change can land.

Routing, extraction and sign-off were not run. Setup at the tree stage drops from
+0.906 ns to +0.328 ns, and the route stage's repair at global route, which sizes all
cells together, may take back part of the area. Hold at the tree stage fails as on
release 1.0 and is left to the route stage. Power was not measured.

Not changed
-----------

SRAM inputs and outputs. The 0.15 ns input limit and the kit's read data limit set
these trees. A copy of an address register at each macro would save at most the 474
repeaters, about two a bit, for a flop of 26.3 um2 per copy and bit and more clock
load. No RTL change is proposed.

Broadcasts and ports. The reset trees carry about 19 and 24 loads per buffer, which a
planned tree would not better by much. The ``test_mode`` and ``core_rst_n`` chains follow from
the pin plan. The weak logic that remains has no cell of its family that clears its
net within a ``buf_4``, so a buffer is the smaller repair.

On the release 1.1 layout
-------------------------

The tree stage now moves an SRAM leaf buffer that joins a register branch from over
300 um halfway towards that branch's register leaf, and sign-off's clock checks pass.
Both fixes stand in release 1.1, and ``make slew-trace`` on its final database
gives:

==============================  ==================  ==================
Figure                          Release 1.0         Release 1.1
==============================  ==================  ==================
slew and capacitance buffers    2,458               2,519
their area                      23,668 um2          17,466 um2
added at placement              2,450               2,039
added at the tree or route      8                   480
setup at sign-off, ss           +0.911 ns           +1.092 ns
==============================  ==================  ==================

The buffers that placement places keep their sizes, so the route stage's repair at
global route, with its 10% slew margin, adds about 480 more where placement added 8.
Their area is still 6,200 um2 below release 1.0's.

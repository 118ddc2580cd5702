Trial netlist through placement
===============================

Commit 681c5ab, `make flow-ci` with eight threads for placement: synthesis, the
floorplan of the 45% rule, the scan-flop swap, global placement, the stitch of eight
chains, repair and detailed placement, then the CI checks of the placed design in
both modes and equivalence of the placed netlist with the RTL.

Result
------

=====================================  ================================
Figure                                 Value
=====================================  ================================
cells after synthesis                  34,968 (10,491 registers)
placed cells (taps not counted)        40,295
core                                   2,881.4 x 1,923.0 um, 3:2
utilization at the floorplan           44.9% (cells after the swap and macros)
utilization after placement            46.5% (cells, taps and macros)
north gaps (B0, B1, C0, C1, keep-out)  56.1 to 56.5 um
south gaps (A0 to A3, B2)              76.5 to 76.9 um
core_clk worst slack, slow corner      +1.460 ns (ideal clocks)
sns_clk worst slack, slow corner       +11.322 ns
hold, slow corner                      +0.060 ns (ideal clocks)
scan chains                            six on core_clk of 1,409 to 1,410 flops,
                                       two on sns_clk of 1,017 and 1,018
equivalence with the RTL               proved (scan_en held at 0)
=====================================  ================================

The worst core_clk path runs from the core copy of the configuration (the exposure
ratio) through the first multiplier stage of a merge lane::

    Startpoint: u_pixel_path.u_stream_control.frame_config[76]$_DFF_PP0_
    Endpoint: u_pixel_path.g_lane[1].u_merge_lane.ratio_low_product[12]$_DFF_P_
                                     10.994   data arrival time
                                     12.454   data required time
                                      1.460   slack (MET)

The timing includes scan flops, the instantiated clock gates, the 1.092 late and 0.95
early cell derates, 5% on nets, 1.144 and 0.90 on the SRAMs, and 0.4 ns of setup
uncertainty. Clock latency and skew are not in it: the clock trees are not built yet.

Equivalence
-----------

The first equivalence run on the capacity of 96 ended undecided (exit 2), with the
difference traced to two registers of the tracker, ``element_new`` and
``words_issued``. Both read a mark of new tracks indexed by a 7-bit track id, which at
a capacity of 96 can point past the vector; synthesis then saw an undefined value.
The marks are now read through a vector as wide as the id, and the proof passes. The
same run on the synthesized netlist had ended the same way, so the placement did not
cause it.

Scan chain lengths
------------------

The sensor domain holds 2,035 of the 10,491 flops, mostly the FIFO's 16 entries. That
is 1.55 chains' worth of eight, so the two clocks' chains cannot be of one length:
seven to one gives 1,208 and 2,035 flops, six to two gives 1,410 and 1,018. The flow
uses six to two, the split by flop count.

Not run
-------

Clock tree synthesis, routing, extraction, hold at the fast corner, the power grid's
drop and every sign-off check after placement.

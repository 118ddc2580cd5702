Power by class and unit
=======================

Sign-off reports the power of the routed netlist at the typical corner
(tt_025C_1v80), on the activity of one workload frame of the testbench at 75 MHz,
with the nine SRAMs at their Liberty power plus the 4 mW each that the specification
assumes. ``make power-table`` groups its per-instance report by the cell census's
classes and, for the flops, by unit and by whether a clock gate stands in front. The
tables below are its output, unedited, for release 1.0 and release 1.1.

Release 1.0
-----------

The release 1.0 layout (commit 508c855), rebuilt and judged by sign-off's power check
alone (87.958 mW, equal to the release record).

::

    445811 instances, 51.96 mW from the instances and 36.00 mW assumed for 9 SRAM macros, 87.96 mW in all.
    
    ===============  ======  ======
    Class            Cells   mW
    ===============  ======  ======
    srams            9       29.565
    flops            10491   12.454
    clock_tree       605     7.203
    slew_buffers     2458    1.678
    logic            24287   0.853
    hold_buffers     1555    0.137
    clock_gates      31      0.041
    port_buffers     131     0.018
    antenna          112     0.008
    rebuilt_logic    163     0.001
    scan_enable      339     0.000
    tie_cells        70      0.000
    taps_fill_decap  405560  0.000
    ===============  ======  ======
    
    ===================  =============  =====  ===========  =====  ==========  =======
    Unit                 Ungated flops  mW     Gated flops  mW     Hold muxes  Unit mW
    ===================  =============  =====  ===========  =====  ==========  =======
    u_labeler            601            2.080  672          0.000  898         4.908
    u_blob_table         522            1.562  0            0.000  64          7.335
    u_descriptor_output  478            1.433  0            0.000  469         1.433
    u_pixel_output       464            1.423  0            0.000  460         1.423
    u_frame_resolver     452            1.409  0            0.000  326         1.409
    u_stream_control     244            0.809  131          0.000  35          0.811
    g_lane[1]            200            0.762  0            0.000  0           0.762
    g_lane[0]            200            0.756  0            0.000  0           0.756
    u_binner             211            0.740  0            0.000  44          9.063
    u_sensor_fifo        216            0.559  1632         0.245  73          0.824
    u_row_aligner        64             0.256  0            0.000  24          8.740
    u_blob_path          42             0.136  0            0.000  40          0.136
    u_lamp_marker        33             0.117  1312         0.000  32          0.119
    u_tracker            34             0.102  2716         0.048  1424        4.314
    u_core_reset_sync    2              0.007  0            0.000  0           0.007
    u_sns_reset_sync     2              0.004  0            0.000  0           0.004
    u_config_regs        1              0.002  262          0.005  0           0.017
    ===================  =============  =====  ===========  =====  ==========  =======
    
    ===================  =============  ====================  ======  ==========
    Unit                 Ungated flops  Mean changes a cycle  Median  Under 0.01
    ===================  =============  ====================  ======  ==========
    u_labeler            601            0.025                 0.000   530
    u_blob_table         522            0.001                 0.001   522
    u_descriptor_output  478            0.000                 0.000   478
    u_pixel_output       464            0.017                 0.000   442
    u_frame_resolver     452            0.000                 0.000   452
    u_stream_control     244            0.053                 0.000   180
    u_sensor_fifo        216            0.220                 0.106   73
    u_binner             211            0.119                 0.007   111
    g_lane[0]            200            0.132                 0.001   118
    g_lane[1]            200            0.132                 0.001   118
    u_row_aligner        64             0.285                 0.220   7
    u_blob_path          42             0.000                 0.000   42
    u_tracker            34             0.000                 0.000   34
    u_lamp_marker        33             0.000                 0.000   33
    u_core_reset_sync    2              0.000                 0.000   2
    u_sns_reset_sync     2              0.000                 0.000   2
    u_config_regs        1              0.000                 0.000   1
    ===================  =============  ====================  ======  ==========

The flops drew 12.45 mW and the clock trees 7.20 mW of the 22.4 mW that the logic
drew. A flop behind a closed gate draws a few tens of nanowatts, and a flop on the
free clock about 3 uW, whatever its data does: the last table shows that the data of
most ungated flops changed in fewer than one cycle in a hundred. The ungated flops of
the descriptor output, the frame resolver, the blob table, the labeler's tables and
stream control held their values for almost the whole frame, and 3,889 flops carried a
hold multiplexer in front (Enable flops).

Changes
-------

Release 1.1 puts each of those register groups behind a clock gate on its load
condition (Specification of lamp_detector, section Clock gates), and also the pixel
output's slots above the head, which fill only while ``pix_ready`` stalls: 1,878 more
flops in 31 more gates, 8,603 of the 10,491 in all. The registers that load with the
pixel stream stay on the free clock: it moves in 83% of the core cycles of a frame. The
gates stand at their registers, and the trees below them are built as before.

Release 1.1
-----------

The release 1.1 layout, from its sign-off run (81.36 mW).

::

    443821 instances, 45.36 mW from the instances and 36.00 mW assumed for 9 SRAM macros, 81.36 mW in all.
    
    ===============  ======  ======
    Class            Cells   mW
    ===============  ======  ======
    srams            9       29.563
    flops            10491   6.677
    clock_tree       861     6.451
    slew_buffers     2519    1.457
    logic            22377   0.863
    hold_buffers     815     0.170
    clock_gates      81      0.145
    port_buffers     159     0.025
    antenna          196     0.010
    scan_enable      415     0.000
    tie_cells        70      0.000
    taps_fill_decap  405828  0.000
    ===============  ======  ======
    
    ===================  =============  =====  ===========  =====  ==========  =======
    Unit                 Ungated flops  mW     Gated flops  mW     Hold muxes  Unit mW
    ===================  =============  =====  ===========  =====  ==========  =======
    u_labeler            297            1.007  976          0.003  802         3.843
    u_blob_table         302            0.905  220          0.007  0           6.691
    g_lane[0]            200            0.754  0            0.000  0           0.754
    g_lane[1]            200            0.752  0            0.000  0           0.752
    u_stream_control     223            0.748  152          0.000  35          0.754
    u_binner             211            0.726  0            0.000  44          9.048
    u_sensor_fifo        216            0.610  1632         0.245  73          0.876
    u_row_aligner        64             0.254  0            0.000  24          8.736
    u_pixel_output       59             0.209  405          0.025  55          0.253
    u_lamp_marker        33             0.117  1312         0.000  32          0.137
    u_tracker            34             0.102  2716         0.048  1424        4.332
    u_frame_resolver     26             0.085  426          0.000  38          0.097
    u_descriptor_output  14             0.048  464          0.000  68          0.065
    u_blob_path          4              0.014  38           0.000  2           0.014
    u_core_reset_sync    2              0.007  0            0.000  0           0.007
    u_sns_reset_sync     2              0.004  0            0.000  0           0.004
    u_config_regs        1              0.002  262          0.006  0           0.017
    ===================  =============  =====  ===========  =====  ==========  =======
    
    ===================  =============  ====================  ======  ==========
    Unit                 Ungated flops  Mean changes a cycle  Median  Under 0.01
    ===================  =============  ====================  ======  ==========
    u_blob_table         302            0.001                 0.001   302
    u_labeler            297            0.051                 0.001   226
    u_stream_control     223            0.058                 0.001   159
    u_sensor_fifo        216            0.220                 0.106   73
    u_binner             211            0.119                 0.007   111
    g_lane[0]            200            0.132                 0.001   118
    g_lane[1]            200            0.132                 0.001   118
    u_row_aligner        64             0.285                 0.220   7
    u_pixel_output       59             0.137                 0.001   37
    u_tracker            34             0.000                 0.000   34
    u_lamp_marker        33             0.000                 0.000   33
    u_frame_resolver     26             0.000                 0.000   26
    u_descriptor_output  14             0.000                 0.000   14
    u_blob_path          4              0.000                 0.000   4
    u_core_reset_sync    2              0.000                 0.000   2
    u_sns_reset_sync     2              0.000                 0.000   2
    u_config_regs        1              0.000                 0.000   1
    ===================  =============  ====================  ======  ==========

Result
------

=================================  ============  ============
Figure                             Release 1.0   Release 1.1
=================================  ============  ============
power, tt_025C_1v80                87.96 mW      81.36 mW
logic (all but the SRAMs)          22.39 mW      15.80 mW
flops                              12.45 mW      6.68 mW
clock trees                        7.20 mW       6.45 mW
slew and capacitance buffers       1.68 mW       1.46 mW
other logic, gates, hold buffers   1.06 mW       1.21 mW
gated flops                        6,725         8,603
flops with a hold multiplexer      3,889         2,597
=================================  ============  ============

The flops' power fell by 5.8 mW, about 3 uW for each newly gated flop. The clock trees
fell by 0.75 mW: the leaves behind the new gates no longer switch while the gates are
closed, although the trees hold 256 more cells, since each gate now has a subtree at
its registers (Clock gates at their registers and the lamp set copy, section Results).
The 81 gate cells, copies included, draw 0.15 mW.

The largest ungated groups left are the labeler's pixel pipeline (1.01 mW), the blob
table's issue and write stages (0.91 mW), the merge lanes (1.51 mW), stream control's
pipeline (0.75 mW) and the binner (0.73 mW). The blob table's issue stage loads in
every cycle, and its enable would settle too late in the cycle to drive a gate; its
write stages also load in every cycle, and gating them on their valid bits changes
what the SRAM's write pins see while it is idle. The others move with the pixel stream.

Not measured: glitch power (the activity comes from a simulation without cell delays)
and the SRAMs' real power, for which sign-off takes the Liberty figure and the assumed
4 mW each.

# ports of the change and what they join in the release 1.3 layout
clk            clock  core_clk
rst_n          tree   u_blob_path.u_tracker.lamp_set_ready$_DFFE_PP0P_/RESET_B
frame_open     net    u_pixel_path.u_stream_control.frame_open
close_or_reset pin    u_blob_path.u_count_gate.u_cell/GATE
tracked_close_n pin   _25419_/Y
set_take       tree   u_pixel_path.u_stream_control.lamp_set_take$_DFF_PP0_/Q
row_start_n    tree   _41394_/Y
column_any     cut    u_pixel_path.u_lamp_marker.lamp$_DFF_PP0_/D
ready_next     cut    u_blob_path.u_tracker.lamp_set_ready$_DFFE_PP0P_/D
lamp_next      pin    u_pixel_path.u_lamp_marker.lamp$_DFF_PP0_/D
ready_kept     pin    u_blob_path.u_tracker.lamp_set_ready$_DFFE_PP0P_/D

# Gates with synthesized names in release 1.3: the one that joins stream
# control's fifth-stage deliver and line start flags into the marker's line
# start, the inverter of that line start through its buffer, and the
# inverter of the tracked close, the tracked gate's enable.
check _41393_ A u_pixel_path.u_stream_control.control\[5\]\[2\]
check _41393_ B u_pixel_path.u_stream_control.detail\[5\]\[1\]
check load_slew34583 A _19042_
check _41394_ A net34584
check _25419_ A _02682_
check u_blob_path.u_tracked_gate.u_cell GATE _02682_

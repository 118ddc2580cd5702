# ports of the change and what they join in the release 1.3 layout
clk            clock  core_clk
rst_n          tree   u_blob_path.u_tracker.lamp_set_ready$_DFFE_PP0P_/RESET_B
frame_open     net    u_pixel_path.u_stream_control.frame_open
frame_close    net    u_pixel_path.u_binner.frame_close
tracked_close  pin    u_blob_path.u_tracked_gate.u_cell/GATE
set_take       net    u_pixel_path.u_stream_control.lamp_set_take
row_start      tree   _41393_/X
column_any     cut    u_pixel_path.u_lamp_marker.lamp$_DFF_PP0_/D
ready_next     cut    u_blob_path.u_tracker.lamp_set_ready$_DFFE_PP0P_/D
lamp_next      pin    u_pixel_path.u_lamp_marker.lamp$_DFF_PP0_/D
ready_kept     pin    u_blob_path.u_tracker.lamp_set_ready$_DFFE_PP0P_/D

# The marker's line start has a synthesized name in release 1.3: the gate
# that joins stream control's fifth-stage deliver and line start flags.
check _41393_ A u_pixel_path.u_stream_control.control\[5\]\[2\]
check _41393_ B u_pixel_path.u_stream_control.detail\[5\]\[1\]

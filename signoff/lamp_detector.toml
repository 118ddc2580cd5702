include = "signoff/lamp_detector.limits.toml"
design = "design.json"

# The gate-level workload run of the final netlist takes about 1,150 s of one
# core, close to the checks' 20 minute time-out, and three of its four runs
# reached no verdict beside the run's other checks.
patience = 2

# the flow's results folder; -D results=FOLDER judges another run of the flow
[vars]
results = "build/lamp_detector"

[files]
synth = "build/lamp_detector/synth/lamp_detector.v"
def = "$results/final.def"
gds = "$results/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lamp_detector.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lamp_detector.sdc"]

# The SRAMs' LEFs are the flow's run-time copies, which give every input pin
# a gate area, so that the antenna check judges the nets into them.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# scan stitched by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches eight chains after placement; the RTL ties scan_out low"

# The kit's SRAM views limit address and mask slew to 0.04 ns, the edge of
# their tables. make sram-drive measures the figures below, and the flow
# holds these and the other SRAM inputs to 0.15 ns in its copy of the views.
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the kit's 0.04 ns slew limit on SRAM address and mask pins is met at the slow corner by no buffer (0.056 ns from a buf_12 beside the pin) and only by a clkinv_16 within about 25 um of the pin (0.035 to 0.039 ns); at the typical and fast corners a buf_12 beside the pin meets it (0.034 and 0.025 ns), each driver fed by a clkinv_16. The flow holds these pins to 0.15 ns, and sign-off to the 1.0 ns data limit of the constraints"

# The sensor capture register is clocked ahead of the rest of its domain on
# purpose, so that the 1.0 ns minimum input delay meets hold at the pins.
[[timing.offset]]
name = ["u_pixel_path.u_sensor_fifo.capture_*"]
reason = "the sensor capture register's clock insertion is kept at or below 1.0 ns for pin timing (finding R15), ahead of the FIFO entries behind clock gates"

# clock-domain crossings and asynchronous inputs (finding R5 and the plan's
# clock section: the sensor FIFO is the only data path between the clocks)
[[crossing]]
scheme = "synchroniser"
from = ["u_pixel_path.u_sensor_fifo.write_gray", "u_pixel_path.u_sensor_fifo.read_gray",
        "u_pixel_path.u_sensor_fifo.clear_request", "u_pixel_path.u_sensor_fifo.clear_ack"]
reason = "the sensor FIFO's Gray pointers and its clear request and acknowledge each cross through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_pixel_path.u_sensor_fifo.g_entry[*].entry_q"]
reason = "FIFO words are read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_pixel_path.u_config_regs.active"]
to = ["u_pixel_path.u_stream_control.frame_config"]
reason = "the active set loads only as the FIFO writes an entry that carries a frame start, which the writer does only once its synchronized read pointer shows the previous such entry gone, or after a sensor reset, whose own beats load nothing; the core copies it as the frame opens on that entry, behind the synchronized write pointer, so the set is still from 40 ns before each copy to 67 ns after it; a frame that opens on an entry written before a sensor reset copies the reset values instead, except within three core cycles of the reset, and then the set is still for 27 ns after the copy"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes = ["func"]
reason = "the core reset port, asserted asynchronously and released through two flops"

[[crossing]]
scheme = "reset"
from = ["sns_rst_n"]
to = ["u_sns_reset_sync.stage1", "u_sns_reset_sync.stage2", "u_pixel_path.u_sensor_fifo.reset_caught"]
modes = ["func"]
reason = "the sensor reset port, released through two flops; the FIFO's write side catches it in one flop ahead of a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_sns_reset_sync.stage2"]
to = ["u_pixel_path.u_sensor_fifo.u_sensor_running_sync.stage1"]
reason = "the core sees the sensor reset through two flops, and a frame that opens on an entry written before the reset takes the reset values instead of the active set, which the reset leaves as it is"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2", "u_sns_reset_sync.stage2"]
to = ["u_pixel_path.u_sensor_fifo.u_handshake_sns_reset.stage1", "u_pixel_path.u_sensor_fifo.u_handshake_sns_reset.stage2",
      "u_pixel_path.u_sensor_fifo.u_handshake_core_reset.stage1", "u_pixel_path.u_sensor_fifo.u_handshake_core_reset.stage2"]
modes = ["func"]
reason = "each domain's synchronized reset reaches the other domain only at the reset synchronizers of the FIFO's clear handshake, which is reset only while both port resets are low"

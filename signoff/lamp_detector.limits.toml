kind = "block"
kit = "sky130hd"
# The size bar is 1.5 times cells. cells is set at twice the specification's
# estimate of about 36,000 placed cells, so that synthesis settings alone do
# not trip the bar; the planned size itself stands in the specification.
cells = 72000

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer = "met5"             # signals stop at met4; met5 carries only the clock trunks
top_supply_layer = "met5"

[power.macro_mw]               # assumed SRAM power for the drop analysis
sky130_sram_1kbyte_1rw1r_8x1024_8 = 4.0
sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

[timing]
max_slew_ns = 1.0              # data nets; clock nets 0.5 ns in the SDC
max_delay_ns = 13.333          # crossings and asynchronous inputs: one core_clk period

# functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["sns_clk"]
modes = ["func"]
period_ns = 26.936
uncertainty_ns = [0.05, 0.4]

# scan shift, 25 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# sensor stream, timed from the sns_clk edge at the pin
[[timing.port]]
name = ["sns_*"]
modes = ["func"]
input_ns = [1.0, 10.8]
against = "pin"

# pixel stream
[[timing.port]]
name = ["pix_ready"]
modes = ["func"]
input_ns = [1.0, 6.0]

[[timing.port]]
name = ["pix_*"]
modes = ["func"]
output_ns = [0.0, 6.0]

# descriptors, consumer across the die
[[timing.port]]
name = ["desc_ready"]
modes = ["func"]
input_ns = [1.0, 7.3]

[[timing.port]]
name = ["desc_*"]
modes = ["func"]
output_ns = [0.0, 7.3]
load_ff = 20.0

# test ports
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [2.5, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [2.5, 40.0]
output_pct = [0.0, 40.0]

# every port
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10.0

# throughput: 148.5 Mpix/s at 75 MHz
[[goal]]
figure = "bench_pixels_per_cycle"
min = 1.98

# tracking within the vertical blank
[[goal]]
figure = "bench_max_tracking_cycles"
max = 49500

# outline frozen with the RTL: 3:2 core at 45% of the frozen synthesis
# (cells after the scan swap and SRAMs), snapped to the rows, plus row margins
[[goal]]
figure = "die_area_um2"
max = 5589400

# release 1.1: power and area recovery, against release 1.0's 87.96 mW and
# 503,440 um2 of standard cells on the same workload frame
[[goal]]
figure = "power_mw"
max = 85.0

[[goal]]
figure = "cell_area_um2"
max = 495000

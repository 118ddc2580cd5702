include = "signoff/lamp_detector.limits.toml"
design = "design.json"

[files]
synth = "build/lamp_detector/synth/lamp_detector.v"
def = "build/lamp_detector/final.def"
gds = "build/lamp_detector/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lamp_detector.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lamp_detector.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# The kit's SRAM views limit address and mask slew to 0.04 ns, which no cell
# meets; the SDC's 1.0 ns data limit holds these pins instead.
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the kit's 0.04 ns slew limit on SRAM address and mask pins is met by no cell; the 1.0 ns data limit of the constraints holds them"

# The sensor capture register is clocked ahead of the rest of its domain on
# purpose, so that the 1.0 ns minimum input delay meets hold at the pins.
[[timing.offset]]
name = ["u_pixel_path.u_sensor_fifo.capture_*"]
reason = "the sensor capture register's clock insertion is kept at or below 1.0 ns for pin timing (finding R15), ahead of the FIFO entries behind clock gates"

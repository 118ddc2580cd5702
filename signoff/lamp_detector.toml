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

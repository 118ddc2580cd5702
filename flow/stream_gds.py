# klayout -zz -r gives tech_file, def_file and gds_out, and lef_files
# (technology first) and gds_files as lists separated by spaces.
import os
import pya

technology = pya.Technology()
technology.load(tech_file)

# The technology file names its LEF relative to the DEF's folder. The paths
# given here replace it, so that the vias are found wherever the DEF lies.
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in lef_files.split()]
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = [os.path.abspath(path) for path in gds_files.split()]
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# A cell without a layout would pass unseen into the GDS.
missing = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
if missing:
    raise RuntimeError("stream: no layout for " + ", ".join(missing[:10]))

# The block's pins come on datatype 16 only. They are copied to the drawing
# datatype 20, or a wire from above can stop short of them.
copied = 0
for number in range(67, 73):
    pins = layout.find_layer(number, 16)
    if pins is None:
        continue
    region = pya.Region(top.shapes(pins))
    top.shapes(layout.layer(number, 20)).insert(region)
    copied += region.count()
print(f"stream: {copied} pin shapes copied to the drawing layers")

# Structures carry no time stamps, so that two builds of one layout give
# the same file.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(gds_out, save_options)
print(f"stream: wrote {gds_out}, {layout.cells()} cells")

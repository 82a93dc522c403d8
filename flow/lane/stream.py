import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")
gds_dir = os.path.join(platform, "gds")
flavours = ["R", "L", "SL"]
macros = ["fakeram_256x64", "fakeram7_256x32", "fakeregfile_64x64"]

# READ THE DEF
# The technology's LEF paths count from the DEF's folder, so the LEFs are given
# here with their full paths. Every LEF macro is left as an empty cell, to be
# filled from the cell GDS below.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = (
    [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    + [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours]
    + [os.path.join(lef_dir, f"{macro}.lef") for macro in macros]
)
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# MERGE THE CELL LAYOUTS
for flavour in flavours:
    layout.read(os.path.join(gds_dir, f"asap7sc7p5t_28_{flavour}_220121a.gds"))

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# The kit ships no layout for the fake memories, which stay black boxes.
empty = sorted(
    layout.cell(index).name
    for index in top.called_cells()
    if layout.cell(index).bbox().empty()
)
missing = [name for name in empty if not re.match(allow_empty, name)]
if missing:
    raise RuntimeError("cells without a layout: " + ", ".join(missing))
print(f"stream: {len(list(top.each_child_cell()))} cell types, empty: {', '.join(empty)}")

# PIN SHAPES
# Port shapes on the pin datatype are copied to the drawing datatype, so a
# wire of the level above that lands on a pin meets metal.
copied = 0
for metal, number in [("M4", 40), ("M5", 50), ("M6", 60)]:
    pins = layout.find_layer(number, 251)
    if pins is None:
        continue
    drawing = layout.layer(number, 0)
    shapes = top.shapes(pins)
    copied += shapes.size()
    top.shapes(drawing).insert(shapes)
print(f"stream: {copied} port shapes copied to the drawing datatype")

# No time stamp, so that the same DEF always gives the same GDS.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_file, options)

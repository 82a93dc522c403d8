import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")
gds_dir = os.path.join(platform, "gds")
flavours = ["R", "L", "SL"]

# READ THE DEF
# LEF paths count from the DEF's folder, so every one is given here in full.
# Every LEF macro becomes an empty cell, filled below.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = (
    [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    + [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours]
    + [os.path.abspath(lane_lef)]
)
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"stream: {top.name} read from {def_file}")

# MERGE THE LANE AND THE CELLS
# A cell that a file brings is kept only where the layout has none yet or an
# empty one from the LEF, so cells that the lane and the kit share are
# drawn once.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
layout.read(lane_gds, merge)
for flavour in flavours:
    layout.read(os.path.join(gds_dir, f"asap7sc7p5t_28_{flavour}_220121a.gds"), merge)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

lane = layout.cell("stc_lane")
if lane is None or lane.bbox().empty():
    raise RuntimeError(f"{lane_gds} gives no layout for stc_lane")
print(f"stream: stc_lane merged from {lane_gds}, {lane.dbbox()}")

# The kit ships no layout for the fake memories inside the lane.
empty = sorted(
    layout.cell(index).name for index in top.called_cells() if layout.cell(index).bbox().empty()
)
missing = [name for name in empty if not re.match(r"fake", name)]
if missing:
    raise RuntimeError("cells without a layout: " + ", ".join(missing))
print(f"stream: {len(list(top.called_cells()))} cells below {top.name}, empty: {', '.join(empty)}")

# No time stamp, so that the same DEF always gives the same GDS.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_file, options)

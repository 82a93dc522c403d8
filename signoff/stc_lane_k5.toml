include = "signoff/stc_lane.limits.toml"
design = "build/lane/k5/stc_lane.json"
# The sustained run builds its netlist simulator beside other runs.
patience = 3

# The bench run whose activity gives power and IR drop. The sustained run
# (-D workload=sustained) gives the second set of drop maps.
[vars]
workload = "virus"

[files]
synth = "build/lane/k5/synth.v"
def = "build/lane/k5/final.def"
gds = "build/lane/k5/final.gds"

# K5 ECO
# The routed release-1.0 lane with the configuration fix of design review K5.
# Only the fan-in cones of the configuration registers are replaced, so every
# other cell keeps its place and the lane keeps its pins, pin order and outline.
[frozen]
start = "build/lane/final.def"
keep = ["ports", "placement", "pins", "pin_order", "outline"]
except = ["u_ctrl.pend_open$_DFFE_PP_", "_106923_", "_092182_", "_090903_", "_090904_", "_090906_", "_090907_", "_090875_", "_090911_", "_090871_", "_090839_", "_090841_", "_090905_", "_090842_", "_090874_", "rebuffer5652", "_077200_", "_090865_", "_090840_", "_090864_", "_090838_", "_090837_", "_090836_"]
reason = "the old fan-in cones of the configuration registers and the removed register pend_open are swept by the K5 ECO"

# ECO TARGETS
# The fix stays a patch of the routed lane: no start cell moves or changes size,
# the sweep removes no more than the old cones held, and the new logic stays
# under a tenth of a percent of the lane's 94,000 cells.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 23

[[goal]]
figure = "cells_added"
max = 94

[[mode]]
name = "func"
sdc = ["constraints/stc_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stc_lane_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]
# run-time copy without its own power, which [power.macro_mw] replaces
lib = "build/macros/fakeram_256x64.lib"

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]
# run-time copy without its own power, which [power.macro_mw] replaces
lib = "build/macros/fakeram7_256x32.lib"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]
# run-time copy without its own power, which [power.macro_mw] replaces
lib = "build/macros/fakeregfile_64x64.lib"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"

[power]
workload = "test=$workload"

# The lane's own ports are judged only by this bench, because the top's reset
# hides the lane's first reset cycles from the cluster bench.
[[extra_bench]]
top = "stc_lane_tb"
files = ["tb/stc_lane_tb.sv"]
inc = ["tb"]
plusargs = ["+test=lastword", "+test=cfgtile", "+test=cfgchunk", "+test=cfgpair", "+test=cfgrace"]
timescale = "1ns/1ps"

# LANE PORT BUDGETS
# The lane's own budgets: a spine register at the top and a lane pin register
# each get about half of the 882 ps left after setup uncertainty.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

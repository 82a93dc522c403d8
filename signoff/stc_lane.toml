include = "signoff/stc_lane.limits.toml"
design = "designs/stc_lane.json"
# The sustained run builds its netlist simulator beside other runs.
patience = 3

# The bench run whose activity gives power and IR drop. The sustained run
# (-D workload=sustained) gives the second set of drop maps.
[vars]
workload = "virus"

[files]
synth = "build/lane/synth.v"
def = "build/lane/final.def"
gds = "build/lane/final.gds"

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

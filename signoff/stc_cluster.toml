include = ["signoff/stc_cluster.limits.toml", "signoff/stc_cluster.sources.toml"]
design = "build/lane/k5/stc_cluster.json"
patience = 3

# The bench run whose activity gives power and IR drop, and the lane run whose
# power each lane counts, the released lane's own whole run. A run of another
# workload names its own.
[vars]
workload = "virus"
lane_report = "build/signoff/stc_lane_k5/report.json"

[files]
synth = "build/cluster/synth.v"
def = "build/cluster/final.def"
gds = "build/cluster/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/stc_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stc_cluster_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]
# run-time copy without its own power, as in the lane's run
lib = "build/macros/fakeram_256x64.lib"

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]
# run-time copy without its own power, as in the lane's run
lib = "build/macros/fakeram7_256x32.lib"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]
# run-time copy without its own power, as in the lane's run
lib = "build/macros/fakeregfile_64x64.lib"

[[macro]]
name = "stc_lane"
lef = "build/lane/k5/views/stc_lane.lef"
gds = "build/lane/k5/final.gds"
lib = { slow = "build/lane/k5/views/stc_lane_slow.lib", typical = "build/lane/k5/views/stc_lane_typical.lib", fast = "build/lane/k5/views/stc_lane_fast.lib" }
report = "$lane_report"

# In func mode scan_in has only its hold check, since it reaches nothing but
# the SI pins of the first chain flops, which ignore it while scan_en is low.
# That false path makes it an asynchronous input to the crossing search.
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan_in is held while scan_en is low and reaches only SI pins, which shift mode times at 10 ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"

[power]
workload = "test=$workload"

# The bump source points are generated from the floorplan and grid.
[[rebuilt]]
committed = "signoff/stc_cluster.sources.toml"
built = "build/cluster/bump_sources.toml"

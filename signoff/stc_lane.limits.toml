kind = "block"
kit = "asap7"
cells = 50000

[limits]
# 3% per rail at 1.25 x power-virus power is 2.4% at the workload's power,
# shared as 0.6% in the lane and 1.8% at the top
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# macro power for IR, added to each instance
[power.macro_mw]
fakeram_256x64 = 2.5
fakeram7_256x32 = 2.5
fakeregfile_64x64 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline at RTL freeze: the synthesized cells at 54% utilization, twice as
# tall as wide, 128.52 x 254.88 um
[[goal]]
figure = "die_area_um2"
max = 32760

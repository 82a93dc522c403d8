kind = "block"
kit = "asap7"
cells = 24000

[limits]
# 3% per rail at 1.25 x power-virus power is 2.4% at the workload's power,
# shared as 1.8% at the top and 0.6% in the lane
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# 2,200 cycles per lane-tile at 16 pairs, scaled by the PAIRS setting
[[goal]]
figure = "tile_pair_cycles"
value = "bench_tile_cycles * bench_pairs"
max = 35200

# Outline at RTL freeze: two rows of four lanes, 10 um channels and the 50 um
# spine, 555.12 x 569.97 um
[[goal]]
figure = "die_area_um2"
max = 316410

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.5

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "score_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "chain_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 2.0
mode = "func"
# the workload of revision B1, on the pass with upstream traffic alone, so that the power goals compare like with like
workload = "test=workload,upstream_frame=60"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# 16 lanes: at most 15 cycles a timestep, about 67 M timesteps a second at 1.0 GHz
[[goal]]
figure = "bench_cycles_per_timestep"
max = 15.0

# area recovery: at most 48,500 um2, 17.5% below the outline of crfd16 and revision C (58,807 um2), about 56% at the floorplan
[[goal]]
figure = "die_area_um2"
max = 48500.0

# revision C's power goals, so that area is not bought with power
[[goal]]
figure = "power_mw"
max = 66.0

# energy a timestep in pJ at 1.0 GHz, so that power is not bought with throughput: 66.0 mW at 12.813 cycles
[[goal]]
figure = "energy_per_timestep_pj"
value = "power_mw * bench_cycles_per_timestep"
max = 846.0

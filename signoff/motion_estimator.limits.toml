# field motion estimator, flat block on ASAP7

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro supply estimates for the static drop
[power.macro_mw]
fakeram_256x128 = 1.5
fakeram_256x64 = 0.6
fakeram7_64x256 = 0.6

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# clocks, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

# clocks, scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# fetch stream, fabric far
[[timing.port]]
name = ["fetch_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# vector stream, interpolator adjacent
[[timing.port]]
name = ["vector_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# pass-through
[[timing.port]]
name = ["pass_in_*"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["pass_out_*"]
modes = ["func"]
output_ns = [0.0, 0.45]

# register port on cfg_clk
[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

# other ports in functional mode, and every port's driver and load
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained workload, 1,000 blocks with row refills
[[goal]]
figure = "bench_cycles_per_block"
max = 45

# outline at RTL freeze: 53% starting utilization of the frozen netlist's
# 18,045.6 um2 (cells and macros), 1.5:1, core 225.99 x 150.66 um, die 230.31 x 154.98 um
[[goal]]
figure = "die_area_um2"
max = 35700

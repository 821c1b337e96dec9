# Hati-SVT top level: limits of the specification

kind = "block"
kit = "asap7"
cells = 30000

[timing]
max_delay_ns = 1.0

# ---------------------------------------------------------------- clocks

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk*"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# ---------------------------------------------------------------- ports

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "pre_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ---------------------------------------------------------------- power and layers

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# ---------------------------------------------------------------- goals

[[goal]]
figure = "bench_symbol_cycles"
max = 13600

[[goal]]
figure = "bench_group_latency_cycles"
max = 72

# Outline at 53% partition utilization, frozen with the RTL: 627.70 x 321.30 um
[[goal]]
figure = "die_area_um2"
max = 201700

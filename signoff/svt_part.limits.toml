# Hati-SVT partition: limits of the specification

kind = "block"
kit = "asap7"
cells = 54000

# ---------------------------------------------------------------- clocks

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# ---------------------------------------------------------------- power and layers

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.5

# ---------------------------------------------------------------- goals

# Outline at 53% utilization, frozen with the RTL: 146.88 x 130.68 um
[[goal]]
figure = "die_area_um2"
max = 19200

# Lane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 2.0 }

# Scan shift: every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.888889
uncertainty_ns = [0.010, 0.026667]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.010, 0.192]

# Die outline, fixed at RTL freeze: 208.71 by 66.42 um
[[goal]]
figure = "die_area_um2"
max = 13862.52

# Chirp merger top: the specification's limits
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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
name = "rx_clk*"
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.010, 0.192]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Links from the adjacent PHYs, timed from rx_clk at the pin
[[timing.port]]
name = ["rx_data*", "rx_valid*"]
modes = ["func"]
input_ns = [0.25, 2.3]
against = "pin"

# AXI4-Stream to the Doppler engine
[[timing.port]]
name = ["m_axis_tdata", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["m_axis_tready"]
modes = ["func"]
input_ns = [0.0, 0.45]

# Register port
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["reg_ack", "reg_rdata"]
modes = ["func"]
output_ns = [0.0, 5.0]

# Concealment latency and throughput, from the testbench's FIGURE lines
[[goal]]
figure = "bench_max_rebuild_latency_cycles"
max = 24

[[goal]]
figure = "bench_max_merge_latency_cycles"
max = 600

[[goal]]
figure = "bench_max_rebuild_cycles"
max = 512

# Die outline, fixed at RTL freeze: bounding box 503.28 by 315.36 um of the L
[[goal]]
figure = "die_area_um2"
max = 158714.39

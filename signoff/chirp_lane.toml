# Lane partition: sign-off configuration
include = "signoff/chirp_lane.limits.toml"
design = "designs/chirp_lane.json"

[files]
synth = "build/chirp_lane/1_synth.v"
odb = "build/chirp_lane/8_final.odb"
gds = "build/chirp_lane/8_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/chirp_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chirp_lane_shift.sdc"]

# Port budgets, derived from the top's floorplan in the specification
[[timing.port]]
name = ["rx_data*", "rx_valid"]
modes = ["func"]
input_ns = [0.25, 2.45]
against = "pin"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 3.5]
output_ns = [0.0, 3.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.write_gray", "u_rx_fifo.read_gray", "u_rx_fifo.read_binary[4]"]
reason = "rx_fifo's Gray pointers, one bit changing a step; synthesis merges read_gray[4] with read_binary[4], which are equal"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_rx_n", "rst_core_n"]
reason = "the link and core resets, each released through a two-flop synchronizer in its own domain, and asserted and released through flops of the other domain that it reaches"

[[crossing]]
scheme = "other"
to = ["scan_out"]
from = ["*"]
reason = "scan outputs carry data only in shift mode, where every clock is the one tester clock. The scan stage picks the last flop of each link-domain chain anew for each layout, so any register may end one"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.memory_kind", "u_rx_fifo.memory_data"]
reason = "rx_fifo entries, read on clk_core only behind the synchronized write pointer"

# Scan, added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan stage swaps the flops for scan flops, stitches the chains from scan_in to scan_out and joins the clock gates' test enables to scan_en; scan_out is tied low in the RTL"

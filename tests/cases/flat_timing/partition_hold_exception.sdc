# Partition's constraints with a hold exception at its late flop

# Times in ps
create_clock -name clk -period 1000 [get_ports clk]
set_clock_latency -source 20 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Leave out hold at the late flop, as the partition's shift constraints do
# at the flops that take their scan input. Flat, the top's flop reaches D
# before the partition's clock reaches the flop, so hold passes only
# where this exception applies at each instance.
set_false_path -hold -to [get_pins capture/D]

# Partition's constraints with a hold exception to a pin it lacks

# Times in ps
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Leave out hold at the late flop and at a retiming flop that the
# partition does not have, so the second pattern matches no pin
set_false_path -hold -to [get_pins {capture/D retime/D}]

# Partition's constraints with a hold exception through a net query

# Times in ps
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Leave out hold through the late flop's input net. The flat script has no
# stand-in for get_nets, which would look for d in the top.
set_false_path -hold -through [get_nets d] -to [get_clocks clk]

# Clocks of tests/cases/parasitics/cell_named_net.v, written by hand

# Times in ps
create_clock -name clk_core -period 888.889 [get_ports clk_core]
create_clock -name rx_clk -period 6400 [get_ports rx_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

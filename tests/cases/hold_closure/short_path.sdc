# Constraints of the bad hold input, in ps

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -hold 60 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_input_delay -clock clk 100 [get_ports data_in]
set_output_delay -clock clk 100 [get_ports data_out]

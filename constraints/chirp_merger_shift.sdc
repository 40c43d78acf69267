# Chirp merger scan shift constraints

# Times in ps, capacitances in fF

# One tester clock at 100 MHz drives every clock port in phase
create_clock -name tester -period 10000 \
  [get_ports {clk_core rx_clk0 rx_clk1 rx_clk2 rx_clk3 cfg_clk}]
set_clock_uncertainty -setup 300 [get_clocks tester]
set_clock_uncertainty -hold 10 [get_clocks tester]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derate cells and nets by 5%
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the cube banks by 10%, since fakeram_256x64 has only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Shift the chains
set_case_analysis 1 [get_ports scan_en]

# Pass the reset ports around their synchronizers, so that the tester controls them
set_case_analysis 1 [get_ports test_mode]

# Drive inputs and load outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Hold the kit's 320 ps slew limit at the partitions' pins too, which
# their views leave unlimited. Without it, 92 of them read up to 753 ps at
# SS, and a scan input's slow wire into u_lane3 missed its flat bound.
set_max_transition 320 [current_design]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival tester]

# The tester drives every other input and strobes every output on its clock
set tester_inputs [get_ports {rst_core_n rst_cfg_n rst_rx_n* rx_data*[*] rx_valid*
  m_axis_tready reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[*]}]
set_input_delay {*}$tester -max 3000 $tester_inputs
set_input_delay {*}$tester -min 0 $tester_inputs
set_output_delay {*}$tester -max 3000 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]

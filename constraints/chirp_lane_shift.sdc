# Lane partition scan shift constraints

# Times in ps, capacitances in fF

# One tester clock, 100 MHz, drives both clock ports. It is written as
# one clock a port, with the same edges, so that each can carry the
# arrival that the top's tree gives its pin.
create_clock -name scan_core -period 10000 [get_ports clk_core]
create_clock -name scan_rx -period 10000 [get_ports rx_clk]

# Arrive at each clock pin as the top's tree delivers the tester clock.
# The top brings clk_core through its trunk and rx_clk from the pad beside
# the partition, so clk_core comes 100 to 255 ps later, 280 ps with OCV.
# One value a clock gives paths from rx_clk into clk_core the largest
# offset, and early and late values would skew every path inside one
# domain, since OpenSTA keeps their difference. Paths the other way end at
# the exceptions below, reset synchronizers and lockup latches.
set_clock_latency -source 300 [get_clocks scan_core]
set_clock_latency -source 20 [get_clocks scan_rx]
set_clock_uncertainty -setup 300 [get_clocks {scan_core scan_rx}]
set_clock_uncertainty -hold 10 [get_clocks {scan_core scan_rx}]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derate cells and nets by 5%
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the slot RAMs by 10%, since fakeram_256x64 has only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Shift the chains and open every clock gate
set_case_analysis 1 [get_ports scan_en]

# Pass the reset ports through the synchronizers, so that the tester controls them
set_case_analysis 1 [get_ports test_mode]

# Drive inputs as the top's slice flops do, and load outputs with a flop and its wire
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count port budgets from the mean clock arrival at the core's registers,
# as the top's tester clock does
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_core]

# Every input but the clocks, from the tester through the top
set inputs [get_ports {rst_core_n rst_rx_n rx_data[*] rx_valid mrg_ready mrg_space[*]
  frm_start_in frm_number_in[*] ann_valid_in ann_chirp_in[*] ann_frame_in[*] ctl_*
  scan_en test_mode scan_in[*]}]
set_input_delay {*}$tester -max 3500 $inputs
set_input_delay {*}$tester -min 20 $inputs

# Let the reset ports arrive 40 ps before the mean instead. Their removal at
# the synchronizers' first stages counts only in this mode, since the
# functional constraints remove it, so the top's sign-off never sees it
# through the partition's views. Flat, the top's tester counts from the top's
# register mean, which came up to 16 ps before this partition's at FF, and
# the first stages take clk_core late in the tree.
set_input_delay {*}$tester -min -40 [get_ports {rst_core_n rst_rx_n}]

# Every output, to the tester through the top. Hold counts from rx_clk's
# mean arrival, the earlier of the two. The top's tester strobes against
# the mean arrival at the top's own registers, which comes before this
# partition's clk_core registers by about the partition's core insertion.
# Counted from those registers, a link-domain chain's end would need some
# 300 ps of delay that the top does not ask for, and in func mode that
# delay broke the end's one-period bound by 266 ps at SS.
set link_tester [at_mean_arrival scan_rx]
set_output_delay {*}$tester -max 3500 [all_outputs]
set_output_delay {*}$link_tester -min 0 -add_delay [all_outputs]

# Capture through the scan input where data crosses between the clocks.
# The FIFO's read register and both pointers' first synchronizer stages
# are scan flops whose scan enable is scan_en, so with scan_en at 1 they
# take SI, and the value that the other clock launches at D is never
# stored. scripts/shift_exceptions.py proves this for every pin below.
set_false_path -hold -to [get_pins {u_rx_fifo/read_data*/D u_rx_fifo/read_kind*/D
  u_rx_fifo/g_write_sync*/first_stage*/D u_rx_fifo/g_read_sync*/first_stage*/D}]

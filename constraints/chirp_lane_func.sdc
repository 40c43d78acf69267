# Lane partition functional constraints

# Times in ps, capacitances in fF

# Core clock, 1.125 GHz
create_clock -name clk_core -period 888.889 [get_ports clk_core]
set_clock_uncertainty -setup 26.667 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Link clock, 156.25 MHz
create_clock -name rx_clk -period 6400 [get_ports rx_clk]
set_clock_uncertainty -setup 192 [get_clocks rx_clk]
set_clock_uncertainty -hold 10 [get_clocks rx_clk]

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

# Hold scan shift off in functional mode
set_case_analysis 0 [get_ports scan_en]

# Hold the reset synchronizers in use in functional mode
set_case_analysis 0 [get_ports test_mode]

# Drive inputs as the top's slice flops do, and load outputs with a flop and its wire
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Core-domain inputs, launched by the top's flops near the east edge
set core_inputs [get_ports {mrg_ready mrg_space[*] frm_start_in frm_number_in[*]
  ann_valid_in ann_chirp_in[*] ann_frame_in[*] ctl_*}]
set_input_delay {*}$core -max 350 $core_inputs
set_input_delay {*}$core -min 20 $core_inputs

# Core-domain outputs, captured by the top's flops near the east edge
set core_outputs [get_ports {mrg_data[*] mrg_valid mrg_last mrg_chirp[*] mrg_rebuilt
  frm_start_out frm_number_out[*] frm_pending_out ann_valid_out ann_chirp_out[*]
  ann_frame_out[*] cnt_*}]
set_output_delay {*}$core -max 350 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Scan ports, which carry data only in shift mode but are timed here too,
# since the kit's scan flop times SI whatever scan_en holds. Of the one
# period that bounds a path from the top's scan port to a chain's end, the
# top takes 400 ps: its tree's 255 ps to this partition's clk_core pin,
# which the bounds below count since they ignore clock latency, its port
# delay of 50 ps and 95 ps of wire. The partition keeps the rest for the
# wire from its pin to the chain's first or last flop.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core -max 400 $scan_inputs
set_input_delay {*}$core -min 20 $scan_inputs
set_output_delay {*}$core -max 400 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# Link from the transceiver, timed from rx_clk at the pin
set link_inputs [get_ports {rx_data[*] rx_valid}]
set_input_delay -clock rx_clk -max 2450 $link_inputs
set_input_delay -clock rx_clk -min 250 $link_inputs

# Reset ports, driven straight from the top's reset pins
set_input_delay {*}$core -max 350 [get_ports rst_core_n]
set_input_delay {*}$core -min 20 [get_ports rst_core_n]
set_input_delay -clock rx_clk -max 350 [get_ports rst_rx_n]
set_input_delay -clock rx_clk -min 20 [get_ports rst_rx_n]

# Bound the reset ports to the synchronizers, which release them into
# each clock. The resets assert asynchronously, so no hold check applies.
set reset_synchronizers [get_cells {u_reset_*/first_stage* u_reset_*/second_stage*}]
set_max_delay 888.889 -ignore_clock_latency -from [get_ports {rst_core_n rst_rx_n}] -to $reset_synchronizers
set_false_path -hold -from [get_ports {rst_core_n rst_rx_n}] -to $reset_synchronizers

# Bound the Gray pointers into each other's synchronizers to one core
# period, so that their bits arrive in order. Their first stages resolve
# the timing, so no hold check applies.
set write_synchronizers [get_cells u_rx_fifo/g_write_sync*/first_stage*]
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks rx_clk] -to $write_synchronizers
set_false_path -hold -from [get_clocks rx_clk] -to $write_synchronizers
set read_synchronizers [get_cells u_rx_fifo/g_read_sync*/first_stage*]
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk_core] -to $read_synchronizers
set_false_path -hold -from [get_clocks clk_core] -to $read_synchronizers

# Bound the FIFO entries to one core period. The read side takes an entry
# at least two core cycles after its write pointer changes, so no hold
# check applies.
set fifo_entries [get_cells {u_rx_fifo/memory_data* u_rx_fifo/memory_kind*}]
set_max_delay 888.889 -ignore_clock_latency -from $fifo_entries -to [get_clocks clk_core]
set_false_path -hold -from $fifo_entries -to [get_clocks clk_core]

# Bound the scan ports' paths to and from the link domain to one core
# period. They carry data only in shift mode, where one clock drives both
# domains, so no hold check applies.
set_max_delay 888.889 -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks rx_clk]
set_false_path -hold -from [get_ports {scan_in[*]}] -to [get_clocks rx_clk]
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_ports {scan_out[*]}]
set_false_path -hold -from [get_clocks rx_clk] -to [get_ports {scan_out[*]}]

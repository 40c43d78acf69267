# Chirp merger functional constraints

# Times in ps, capacitances in fF

# Core clock, 1.125 GHz
create_clock -name clk_core -period 888.889 [get_ports clk_core]
set_clock_uncertainty -setup 26.667 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Link clocks, 156.25 MHz; each reaches its partition's rx_clk pin straight
create_clock -name rx_clk0 -period 6400 [get_ports rx_clk0]
create_clock -name rx_clk1 -period 6400 [get_ports rx_clk1]
create_clock -name rx_clk2 -period 6400 [get_ports rx_clk2]
create_clock -name rx_clk3 -period 6400 [get_ports rx_clk3]
set_clock_uncertainty -setup 192 [get_clocks rx_clk*]
set_clock_uncertainty -hold 10 [get_clocks rx_clk*]

# Register port clock, 100 MHz
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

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

# Hold scan shift off in functional mode
set_case_analysis 0 [get_ports scan_en]

# Hold the reset synchronizers in use in functional mode
set_case_analysis 0 [get_ports test_mode]

# Drive inputs and load outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Hold the kit's 320 ps slew limit at the partitions' pins too, which
# their views leave unlimited. Without it, 92 of them read up to 753 ps at
# SS, and a scan input's slow wire into u_lane3 missed its flat bound.
set_max_transition 320 [current_design]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set config [at_mean_arrival cfg_clk]

# Links from the adjacent PHYs, timed from rx_clk at the pin
for {set link 0} {$link < 4} {incr link} {
  set link_inputs [get_ports [list rx_data${link}[*] rx_valid${link}]]
  set_input_delay -clock rx_clk${link} -max 2300 $link_inputs
  set_input_delay -clock rx_clk${link} -min 250 $link_inputs
}

# AXI4-Stream to the Doppler engine
set axi_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$core -max 400 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs
set_input_delay {*}$core -max 450 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$config -max 5000 $register_inputs
set_input_delay {*}$config -min 0 $register_inputs
set_output_delay {*}$config -max 5000 $register_outputs
set_output_delay {*}$config -min 0 $register_outputs

# Scan ports, on clk_core like the partitions' chains that they reach. A
# scan path into or out of a partition splits its one-period bound at the
# partition's pin. The top takes 400 ps: its tree's 255 ps to the
# partition's clk_core pin, this port delay of 50 ps and 95 ps of wire to
# the pin. The partition's constraints keep the rest for its own wire to
# the chain's end.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core -max 50 $scan_inputs
set_input_delay {*}$core -min 20 $scan_inputs
set_output_delay {*}$core -max 50 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# Bound the scan ports' paths to and from the chains on cfg_clk and on the
# partitions' link clocks to one core period. They carry data only in shift
# mode, where one clock drives every domain, so no hold check applies.
set other_chains [get_clocks {cfg_clk rx_clk*}]
set_max_delay 888.889 -ignore_clock_latency -from $scan_inputs -to $other_chains
set_false_path -hold -from $scan_inputs -to $other_chains
set_max_delay 888.889 -ignore_clock_latency -from $other_chains -to $scan_outputs
set_false_path -hold -from $other_chains -to $scan_outputs

# Bound each reset port to its synchronizers and to the partitions' reset
# pins by one period of clk_core, the fastest clock that a reset reaches.
# The resets assert asynchronously and release through two flops, so no
# hold check applies.
set reset_ports [get_ports {rst_core_n rst_cfg_n rst_rx_n*}]
set reset_pins [concat [get_cells {u_core_reset* u_cfg_reset*}] \
  [get_pins {u_lane*/rst_core_n u_lane*/rst_rx_n}]]
set_max_delay 888.889 -ignore_clock_latency -from $reset_ports -to $reset_pins
set_false_path -hold -from $reset_ports -to $reset_pins

# The partitions' views check the release at their reset pins against
# clk_core, and the timer counts such a check as unconstrained unless the
# reset arrives on a clock. These delays give that arrival only, from the
# clock's edge at the port rather than the registers' mean arrival, which
# would take the bound's time. The resets stay asynchronous, and the bound
# above takes the place of the check.
set lane_reset_ports [get_ports {rst_core_n rst_rx_n*}]
set_input_delay -clock clk_core -max 50 $lane_reset_ports
set_input_delay -clock clk_core -min 20 $lane_reset_ports

# Register port request: a level from the cfg side into the core side's
# two-flop synchronizer, bounded to one core period. The first stage
# resolves its timing, so no hold check applies.
set request [get_cells {u_reg_port.request$*}]
set request_sync [get_cells {u_reg_file.u_request_sync.first_stage*}]
set_max_delay 888.889 -ignore_clock_latency -from $request -to $request_sync
set_false_path -hold -from $request -to $request_sync

# Register port access: held by the cfg side from before the request rises
# until the acknowledge returns. The core side reads it at least three core
# cycles after the request, so one core period bounds it and no hold check
# applies.
set access [get_cells {u_reg_port.request_write* u_reg_port.request_address* u_reg_port.request_data*}]
set_max_delay 888.889 -ignore_clock_latency -from $access -to [get_clocks clk_core]
set_false_path -hold -from $access -to [get_clocks clk_core]

# Register port acknowledge: a level from the core side into the cfg side's
# two-flop synchronizer, bounded to one core period. The first stage
# resolves its timing, so no hold check applies.
set acknowledge [get_cells {u_reg_file.acknowledge$*}]
set acknowledge_sync [get_cells {u_reg_port.u_acknowledge_sync.first_stage*}]
set_max_delay 888.889 -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
set_false_path -hold -from $acknowledge -to $acknowledge_sync

# Register port read data: held by the core side from the acknowledge until
# the next request. The cfg side takes it two cfg cycles after the
# acknowledge rises, so one core period bounds it and no hold check applies.
set read_data [get_cells {u_reg_file.read_data*}]
set_max_delay 888.889 -ignore_clock_latency -from $read_data -to [get_cells {u_reg_port.reg_rdata*}]
set_false_path -hold -from $read_data -to [get_cells {u_reg_port.reg_rdata*}]

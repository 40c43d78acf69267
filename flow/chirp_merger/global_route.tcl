# Chirp merger global routing

# Read the constraints with the tree built, so that clocks propagate and
# the port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/chirp_merger/figures.tcl
source $::env(PROJECT_ROOT)/flow/chirp_merger/top_stage.tcl
source $::env(PROJECT_ROOT)/flow/common/report.tcl
source $::env(PROJECT_ROOT)/flow/common/clock_tree.tcl
source $::env(PROJECT_ROOT)/flow/common/hold_buffers.tcl
source $::env(PROJECT_ROOT)/flow/chirp_merger/clock_branches.tcl
set report_dir $::env(LEVEL_BUILD)/reports

# Route signals on M2 to M7 and clocks on M4 to M7; M8 and M9 carry power only
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER 0.25

# Return the number of overflowing tiles in a congestion report
proc congested_tiles {report_file} {
  if {![file exists $report_file]} {
    return 0
  }
  set stream [open $report_file]
  set count [llength [regexp -all -inline -line {^violation type} [read $stream]]]
  close $stream
  return $count
}

# Route globally
global_route -congestion_report_file $report_dir/7_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 7_1_global_route_first $report_dir
puts "7_1_global_route_first: [congested_tiles $report_dir/7_1_congestion.rpt] overflowing tiles"

# Report the clk_core branches on the routed estimates. They stay within
# about 25 ps here, while extraction puts the long clock wires faster
# still, so the routed ECO pads them on the extracted layout.
read_clock_branches [clock_branch_heads]
report_branches 7_1_global_route_first $report_dir/7_1_global_route_first.branches.txt

# Repair slew, capacitance and timing on the routed estimates, then
# legalize and reroute what moved. The margins are those of the tree stage.
set setup_margin 10
set hold_margin 5
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/7_1_congestion_repaired.rpt
source $::env(PROJECT_ROOT)/flow/common/connect_supplies.tcl

# Report and save
estimate_parasitics -global_routing
report_stage 7_1_global_route $report_dir
report_top_clock_trees 7_1_global_route $report_dir/7_1_global_route.clocks.txt {slow fast} {scan_en test_mode}
report_hold_buffers 7_1_global_route $report_dir/7_1_global_route.hold_buffers.txt
read_clock_branches [clock_branch_heads]
report_branches 7_1_global_route $report_dir/7_1_global_route.branches.txt
write_stage_figures 7_1_global_route $report_dir [list \
  "7_1_global_route: [congested_tiles $report_dir/7_1_congestion_repaired.rpt] overflowing tiles"]
write_db $::env(STAGE_OUTPUT)

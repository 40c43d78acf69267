# Chirp merger detailed routing

set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/chirp_merger/figures.tcl
source $::env(PROJECT_ROOT)/flow/chirp_merger/top_stage.tcl
source $::env(PROJECT_ROOT)/flow/chirp_merger/fill.tcl
source $::env(PROJECT_ROOT)/flow/common/port_nets.tcl
set report_dir $::env(LEVEL_BUILD)/reports
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER

# Name the leaf pads' nets apart from their buffers, so that the
# parasitics that this stage extracts reach them
name_nets_apart_from_cells

# Fill every row ahead of detailed routing, so that the router sees the
# decap cells' metal
fill_rows

# Route in detail
detailed_route -output_drc $report_dir/7_route_drc.rpt -verbose 1

# Check antennas. The kit's LEFs state no antenna rules and the kit has no
# diode cell, so a violation stops the flow rather than being repaired.
set antenna_violations [check_antennas -report_file $report_dir/7_route_antennas.rpt]
if {$antenna_violations} {
  error "$antenna_violations antenna violations"
}

# Count the router's remaining violations
set drc_count 0
if {[file exists $report_dir/7_route_drc.rpt]} {
  set stream [open $report_dir/7_route_drc.rpt]
  set drc_count [llength [regexp -all -inline -line {^violation type} [read $stream]]]
  close $stream
}

# Save, then extract the routed layout for the ECO stage and the figures.
# Extraction drops the router's patches, so the database is written first.
write_db $::env(STAGE_OUTPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(LEVEL_BUILD)/7_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(LEVEL_BUILD)/7_route.spef
}
write_stage_figures 7_route $report_dir [list \
  "7_route: $drc_count routing violations, $antenna_violations antenna violations"]

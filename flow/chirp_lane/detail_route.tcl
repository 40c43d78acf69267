# Lane partition detailed routing

set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/common/stage.tcl
set report_dir $::env(LEVEL_BUILD)/reports
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER

# Fill every row ahead of detailed routing, so that the router sees the
# decap cells' metal
set fill_cells {}
foreach vt $::env(ASAP7_USE_VT) {
  set tag [string map {VT ""} $vt]
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$tag
  }
}
filler_placement $fill_cells
check_placement -verbose
source $::env(PROJECT_ROOT)/flow/common/connect_supplies.tcl

# Route in detail
detailed_route -output_drc $report_dir/7_2_route_drc.rpt -verbose 1

# Check antennas. The kit's LEFs state no antenna rules and the kit has no
# diode cell, so a violation here stops the flow rather than being repaired.
set antenna_violations [check_antennas -report_file $report_dir/7_2_antennas.rpt]
if {$antenna_violations} {
  error "$antenna_violations antenna violations"
}

# Report and save
set drc_count 0
if {[file exists $report_dir/7_2_route_drc.rpt]} {
  set drc_count [llength [regexp -all -inline -line {^violation type} [read [open $report_dir/7_2_route_drc.rpt]]]]
}
puts "7_2_route: $drc_count routing violations"
write_db $::env(STAGE_OUTPUT)

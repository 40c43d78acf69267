# Lane partition slew and hold ECO on the routed database

# Buffers each net that passes the slew limit once the ECO's layout is
# extracted, halfway from its driver to its loads, repairs hold on the
# extracted layout, and routes the layout again. After the ECO's full
# reroute a data net of 55 loads in the slot arbiter read 332 ps at FF,
# over the 320 ps limit, and a BUFx16f in SLVT as its driver still read
# 326 ps. The ECO times its new clock pads' nets with no wire, so once
# routed their registers' capture clock comes later than its hold repair
# saw.

set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/common/stage.tcl
source $::env(PROJECT_ROOT)/flow/common/report.tcl
source $::env(PROJECT_ROOT)/flow/common/eco.tcl
source $::env(PROJECT_ROOT)/flow/common/port_nets.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER
set report_dir $::env(LEVEL_BUILD)/reports
set block [ord::get_db_block]

# Name the leaf pads' nets apart from their buffers, as the extraction
# did, and read it. Extraction drops the router's patches, so it ran on
# the same database in a session of its own.
name_nets_apart_from_cells
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# Find the nets that pass the limit at either corner
tee -quiet -variable electrical {report_check_types -max_slew -violators}
set slow_nets {}
foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $electrical] {
  set net [get_nets -of_objects [get_pins $name]]
  dict set slow_nets [get_full_name $net] $net
}
puts "7_5_slew: [dict size $slow_nets] nets over the slew limit"

# Find the worst hold over both corners against the ECO's margin (ps)
set hold_margin 8
set hold [expr {min([sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min])}]
puts [format "7_5_slew: hold WNS %.1f ps over both corners" $hold]

if {[dict size $slow_nets] || $hold < $hold_margin} {
  set before [instance_masters]
  remove_fillers
  global_route -start_incremental

  # Buffer each net halfway from its driver to its loads' centre
  set units [$block getDbUnitsPerMicron]
  set index 0
  dict for {name net} $slow_nets {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set db_net [sta::sta_to_db_net $net]
    set xs {}
    set ys {}
    set driver_location {}
    foreach iterm [$db_net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      if {[$iterm isOutputSignal]} {
        set driver_location [list $x $y]
      } else {
        lappend xs $x
        lappend ys $y
      }
    }
    set load_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set load_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    if {![llength $driver_location]} {
      set driver_location [list $load_x $load_y]
    }
    set x [expr {([lindex $driver_location 0] + $load_x) / 2.0 / $units}]
    set y [expr {([lindex $driver_location 1] + $load_y) / 2.0 / $units}]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $loads -location [list $x $y] \
      -buffer_name slew_buffer_$index -net_name slew_net_$index
    puts [format "7_5_slew: net %s of %d loads buffered at (%.1f, %.1f)" $name [llength $loads] $x $y]
    incr index
  }

  # Repair hold between registers and at the ports
  repair_timing -hold -hold_margin $hold_margin

  # Legalize the buffers only and route their nets
  set locked [lock_cells $before]
  detailed_placement
  unlock_cells $locked
  check_placement -verbose
  puts "7_5_slew: unrouted [unroute_changed_nets $before] changed nets"
  global_route -end_incremental

  # Fill the rows again and join the supplies ahead of detailed routing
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

  # Route every net again from its guides, as the ECO does. Routing the
  # changed nets alone kept 347 spacing violations on M1 and M2 across
  # the refilled rows through its passes.
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  puts "7_5_slew: unrouted all $count signal nets"
  detailed_route -output_drc $report_dir/7_5_slew_drc.rpt -verbose 1
  set drc_count [llength [regexp -all -inline -line {^violation type} [read [open $report_dir/7_5_slew_drc.rpt]]]]
  puts "7_5_slew: $drc_count routing violations"
}

# Save
write_db $::env(STAGE_OUTPUT)

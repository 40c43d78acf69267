# Chirp merger slew ECO on the routed database

# Buffers each net that passes the slew limit once the ECOs' layout is
# extracted, halfway from its driver to its loads, and routes those nets
# again. The shift ECO's session has no parasitics for its hold buffers'
# new nets, and its full reroute lengthens others: on an earlier layout a
# scan input behind a port's hold buffer read 363 ps at SS, and a
# partition's scan output 328 ps, over the 320 ps limit. This runs in a
# session of its own because extraction drops the router's patches from
# the database that it reads.

set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/chirp_merger/top_stage.tcl
source $::env(PROJECT_ROOT)/flow/common/report.tcl
source $::env(PROJECT_ROOT)/flow/chirp_merger/fill.tcl
source $::env(PROJECT_ROOT)/flow/common/detail_route.tcl
set report_dir $::env(LEVEL_BUILD)/reports
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER
set block [ord::get_db_block]

# Read the ECOs' extracted parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $::env(LEVEL_BUILD)/7_eco.spef
}

# Find the nets over the limit at either corner
tee -quiet -variable electrical {report_check_types -max_slew -violators}
set slow_nets {}
foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $electrical] {
  set net [get_nets -of_objects [get_pins $name]]
  dict set slow_nets [get_full_name $net] $net
}
# Return the centre of a pin's box, in database units
proc pin_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

if {[dict size $slow_nets]} {
  set units [$block getDbUnitsPerMicron]
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  set index 0
  dict for {name net} $slow_nets {
    # Find the driver's pin and the middle of the loads' pins. A
    # partition's origin lies far from its pins, so pins count, not cells.
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set db_net [sta::sta_to_db_net $net]
    set xs {}
    set ys {}
    set driver {}
    foreach iterm [$db_net getITerms] {
      set centre [pin_centre [$iterm getBBox]]
      if {[$iterm isOutputSignal]} {
        set driver $centre
      } else {
        lappend xs [lindex $centre 0]
        lappend ys [lindex $centre 1]
      }
    }
    foreach bterm [$db_net getBTerms] {
      set centre [pin_centre [[lindex [$bterm getBPins] 0] getBBox]]
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $centre
      } else {
        lappend xs [lindex $centre 0]
        lappend ys [lindex $centre 1]
      }
    }
    set load_x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
    set load_y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
    if {![llength $driver]} {
      set driver [list $load_x $load_y]
    }
    set x [expr {([lindex $driver 0] + $load_x) / 2}]
    set y [expr {([lindex $driver 1] + $load_y) / 2}]

    # Clear the fill cells within 2 um and a row of the spot, so that the
    # buffer lands there and the other rows keep their fill
    set cleared 0
    foreach inst [$block getInsts] {
      if {![string match FILLER_* [$inst getName]]} continue
      set box [$inst getBBox]
      if {[$box xMax] < $x - 2 * $units || [$box xMin] > $x + 2 * $units} continue
      if {[$box yMax] < $y - $row_height || [$box yMin] > $y + $row_height} continue
      odb::dbInst_destroy $inst
      incr cleared
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name slew_buffer_$index -net_name slew_net_$index
    puts [format "7_4_slew: net %s buffered at (%.1f, %.1f), %d fill cells cleared" \
      $name [expr {double($x) / $units}] [expr {double($y) / $units}] $cleared]
    incr index
  }

  # Legalize the buffers with the other cells held FIRM, since the
  # legalizer fails on LOCKED cells here, and route their nets
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    if {[string match FILLER_* $name]} continue
    puts [format "7_4_slew: %s at (%.1f, %.1f)" $name \
      {*}[lmap value [$inst getLocation] {expr {double($value) / $units}}]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  fill_rows
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  # Route every net again from its guides, as the ECO does. On the ECO's
  # saved database the router found 375 spacing violations between the
  # rails and clock nets that no change had touched, with or without new
  # fill, and held them through 64 iterations.
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  puts "7_4_slew: [dict size $touched] changed nets, all $count signal nets routed again"
  route_in_detail $report_dir/7_4_slew_drc.rpt 3
}

# Save, then extract the layout for the swap stage
write_db $::env(STAGE_OUTPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(LEVEL_BUILD)/7_4_slew.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(LEVEL_BUILD)/7_4_slew.spef
}
report_check_types -max_slew -violators
report_stage 7_4_slew $report_dir

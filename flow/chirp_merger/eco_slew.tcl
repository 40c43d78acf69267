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
if {[dict size $slow_nets]} {
  set units [$block getDbUnitsPerMicron]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  remove_fillers
  global_route -start_incremental
  set index 0
  # Buffer each net halfway from its driver to its loads' centre
  dict for {name net} $slow_nets {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set db_net [sta::sta_to_db_net $net]
    set xs {}
    set ys {}
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$db_net getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set load_x [expr {[tcl::mathfunc::max {*}$xs] / 2.0 + [tcl::mathfunc::min {*}$xs] / 2.0}]
    set load_y [expr {[tcl::mathfunc::max {*}$ys] / 2.0 + [tcl::mathfunc::min {*}$ys] / 2.0}]
    set driver_x $load_x
    set driver_y $load_y
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] driver_x driver_y
      }
    }
    set x [expr {($driver_x + $load_x) / 2.0 / $units}]
    set y [expr {($driver_y + $load_y) / 2.0 / $units}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads -location [list $x $y] \
      -buffer_name slew_buffer_$index -net_name slew_net_$index
    puts [format "7_4_slew: net %s buffered at (%.1f, %.1f) for slew" $name $x $y]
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

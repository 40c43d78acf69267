# Chirp merger slew ECO on the routed database

# Buffers each net within a quarter of the slew limit once the ECOs' layout
# is extracted, and routes the layout again. A net of few loads gets one
# buffer halfway from its driver to its loads, and a net of many loads a
# buffer for each group of 32. The shift ECO's session has no parasitics
# for its hold buffers' new nets, and its full reroute lengthens others: on
# an earlier layout a scan input behind a port's hold buffer read 363 ps at
# SS, and a partition's scan output 328 ps, over the 320 ps limit. This
# runs in a session of its own because extraction drops the router's
# patches from the database that it reads.

set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/chirp_merger/top_stage.tcl
source $::env(PROJECT_ROOT)/flow/common/report.tcl
source $::env(PROJECT_ROOT)/flow/chirp_merger/fill.tcl
source $::env(PROJECT_ROOT)/flow/common/detail_route.tcl
source $::env(PROJECT_ROOT)/flow/common/fill_place.tcl
set report_dir $::env(LEVEL_BUILD)/reports
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER
set block [ord::get_db_block]

# Read the ECOs' extracted parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $::env(LEVEL_BUILD)/7_eco.spef
}

# Find the nets within a quarter of the functional constraints' slew limit
# at either corner. The full reroute below moves slews: a net of 121
# loads read 254 ps at SS on the ECO's layout and 387 ps after it.
regexp {set_max_transition (\S+)} [read [open $::env(FUNC_SDC)]] -> slew_limit
set_max_transition [expr {0.75 * $slew_limit}] [current_design]
tee -quiet -variable electrical {report_check_types -max_slew -violators}
set_max_transition $slew_limit [current_design]
set slow_nets {}
foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $electrical] {
  set net [get_nets -of_objects [get_pins $name]]
  dict set slow_nets [get_full_name $net] $net
}
puts "7_4_slew: [dict size $slow_nets] nets within a quarter of the $slew_limit ps slew limit"

# Return the centre of a pin's box, in database units
proc pin_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

if {[dict size $slow_nets]} {
  set units [$block getDbUnitsPerMicron]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  set ::fill_index [fill_by_row]
  set ::row_orients [row_orientations]
  set index 0
  dict for {name net} $slow_nets {
    # Find the driver's pin and the loads' pins. A partition's origin lies
    # far from its pins, so pins count, not cells.
    set db_net [sta::sta_to_db_net $net]
    set driver {}
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [pin_centre [$iterm getBBox]]
      }
    }
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      lappend loads [list $pin {*}[pin_centre [[sta::sta_to_db_pin $pin] getBBox]]]
    }
    if {![llength $loads]} {
      puts "7_4_slew: net $name drives ports only and is left as it is"
      continue
    }
    set port_loads {}
    foreach bterm [$db_net getBTerms] {
      set centre [pin_centre [[lindex [$bterm getBPins] 0] getBBox]]
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $centre
      } else {
        lappend port_loads $centre
      }
    }

    # Split a net of many loads into groups of 32 along its longer side,
    # each behind a buffer at its middle. Buffer a net of few loads once,
    # halfway from its driver to their middle.
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    if {[llength $loads] > 16} {
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set sorted [lsort -integer -index $axis $loads]
      set count [expr {([llength $sorted] + 31) / 32}]
      set size [expr {([llength $sorted] + $count - 1) / $count}]
      set groups {}
      for {set first 0} {$first < [llength $sorted]} {incr first $size} {
        lappend groups [lrange $sorted $first [expr {$first + $size - 1}]]
      }
      set buffer_cell BUFx8_ASAP7_75t_L
    } else {
      set groups [list $loads]
      set buffer_cell BUFx4_ASAP7_75t_L
    }
    foreach group $groups {
      set group_xs [lmap load $group {lindex $load 1}]
      set group_ys [lmap load $group {lindex $load 2}]
      if {[llength $groups] == 1} {
        foreach centre $port_loads {
          lappend group_xs [lindex $centre 0]
          lappend group_ys [lindex $centre 1]
        }
      }
      set x [expr {([tcl::mathfunc::max {*}$group_xs] + [tcl::mathfunc::min {*}$group_xs]) / 2}]
      set y [expr {([tcl::mathfunc::max {*}$group_ys] + [tcl::mathfunc::min {*}$group_ys]) / 2}]
      if {[llength $groups] == 1 && [llength $driver]} {
        set x [expr {([lindex $driver 0] + $x) / 2}]
        set y [expr {([lindex $driver 1] + $y) / 2}]
      }

      insert_buffer -buffer_cell $buffer_cell -load_pins [lmap load $group {lindex $load 0}] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name slew_buffer_$index -net_name slew_net_$index
      set moved [place_in_fill [$block findInst slew_buffer_$index] $x $y 20]
      puts [format "7_4_slew: net %s, %d of its loads buffered at (%.1f, %.1f), placed %.2f um away on fill" \
        $name [llength $group] [expr {double($x) / $units}] [expr {double($y) / $units}] \
        [expr {double($moved) / $units}]]
      incr index
    }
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

# Chirp merger shift-mode ECO

# Repairs the shift mode's hold, removal and output hold after the
# functional ECO, on the routed layout's parasitics, then routes in detail
# the nets that either ECO changed, and extracts. The shift mode runs in a
# session of its own because its constraints cannot be read over the
# functional ones: the functional mode's false hold paths from the
# register port, the reset ports and the chains would stay and hide the
# shift mode's misses there. It runs second because the functional ECO
# pads the clk_core branches, which moved the register port's paths into
# the core side 22 ps short of hold when the order was the other way.

set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/chirp_merger/top_stage.tcl
source $::env(PROJECT_ROOT)/flow/common/report.tcl
source $::env(PROJECT_ROOT)/flow/common/eco.tcl
source $::env(PROJECT_ROOT)/flow/chirp_merger/fill.tcl
source $::env(PROJECT_ROOT)/flow/common/detail_route.tcl
set report_dir $::env(LEVEL_BUILD)/reports
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER

# Read the routed layout's parasitics. The functional ECO's new nets have
# none, and its pad buffers sit beside the cells that they drive.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(LEVEL_BUILD)/7_route.spef
}
report_stage 7_route_shift $report_dir

# Find the worst hold over both corners
proc worst_hold {} {
  set hold inf
  foreach corner {slow fast} {
    set hold [expr {min($hold, [sta::worst_slack -corner $corner -min])}]
  }
  return $hold
}

# Delay the outputs whose hold slack at any corner is under the margin
# (ps) by a buffer ahead of the port's own buffer, a round at a time
proc repair_output_hold {buffer margin rounds} {
  set block [ord::get_db_block]
  for {set round 0} {$round < $rounds} {incr round} {
    set index 0
    foreach port [all_outputs] {
      set slack [get_property $port slack_min]
      if {$slack eq "" || $slack eq "INF" || $slack >= $margin} continue
      set drivers [[[$block findBTerm [get_full_name $port]] getNet] getITerms]
      if {[llength $drivers] != 1} {
        error "Output [get_full_name $port] has [llength $drivers] drivers, not its one buffer"
      }
      set input [[[lindex $drivers 0] getInst] findITerm A]
      insert_buffer -net [[$input getNet] getName] -buffer_cell $buffer \
        -buffer_name output_hold_${round}_$index -net_name output_held_${round}_$index
      incr index
    }
    if {!$index} {
      puts "Output hold slack meets $margin ps after $round rounds"
      return
    }
    puts "Round $round: delayed $index outputs"
  }
  error "Output hold slack still misses $margin ps after $rounds rounds"
}

# List the data ports whose hold slack is under the margin (ps)
proc report_port_hold {ports margin} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port $ports {
    if {[get_full_name $port] in $clock_ports} continue
    set slack [get_property $port slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $margin} {
      puts [format "7_eco_shift: port %s hold slack %.1f ps" [get_full_name $port] $slack]
    }
  }
}

# Find the hold and removal misses. Registers keep the stage's small
# margin. Port paths count from a reference register that this session,
# with two corners, picks apart from sign-off, so ports keep a margin of
# their own, as the reset pins do for removal.
set pad_buffer BUFx2_ASAP7_75t_L
set hold_margin 8
set port_hold_margin 25
set removal_margin 25

# Flat timing read hold at scan_out[19], behind a partition's rx_clk
# chain end, 31 ps worse than this session did through the partition's
# view, so outputs keep more
set output_hold_margin 45
set hold [worst_hold]
set removal_count [llength [concat {*}[dict values [removal_misses $removal_margin]]]]
puts [format "7_eco_shift: hold WNS %.1f ps, %d pins under %d ps of removal slack" \
  $hold $removal_count $removal_margin]

# Take the nets that the functional ECO changed
set touched {}
set list [open $::env(LEVEL_BUILD)/7_eco_func.nets]
foreach name [split [string trim [read $list]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "The functional ECO's net $name is not in the database"
  }
  dict set touched $name $net
}
close $list
puts "7_eco_shift: [dict size $touched] nets from the functional ECO"

set change [expr {$hold < $port_hold_margin || $removal_count || [dict size $touched]}]
if {!$change} {
  puts "7_eco_shift: nothing to change"
} else {
  # Note each cell's master and place, and free the rows
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  remove_fillers
  global_route -start_incremental

  # Repair hold between registers, removal, and hold at the ports. The
  # functional budget leaves m_axis_tready about 40 ps of setup slack,
  # which hold buffers took in an earlier ECO, so this mode leaves it to
  # the functional ECO, which weighs its setup.
  set_false_path -hold -from [get_ports m_axis_tready]
  repair_timing -hold -hold_margin $hold_margin
  repair_removal $pad_buffer $removal_margin 4
  if {[catch {repair_port_hold $pad_buffer $port_hold_margin 8} message]} {
    puts "7_eco_shift: $message"
    report_port_hold [all_inputs] $port_hold_margin
  }
  if {[catch {repair_output_hold $pad_buffer $output_hold_margin 8} message]} {
    puts "7_eco_shift: $message"
    report_port_hold [all_outputs] $output_hold_margin
  }
  puts [format "7_eco_shift: hold WNS %.1f ps after repair, before extraction" [worst_hold]]

  # Legalize the new and resized cells with the others held where they
  # are. The legalizer fails on LOCKED cells here, so they are held FIRM.
  # A resized cell stays free, since held it overlapped its neighbours.
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Find the nets of new, resized and moved cells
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

  puts "7_eco_shift: [dict size $touched] nets to route again"

  # Fill the rows ahead of routing, as the routing stage does, so that
  # the router sees the decap cells' metal
  fill_rows

  # Route the touched nets again. Their non-default rule comes off: with
  # its double spacing the clock nets found no room between fixed
  # neighbours, and 359 violations stood through 64 iterations.
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net setNonDefaultRule NULL
  }
  global_route -end_incremental

  # Route every net again from its guides, as the routing stage does.
  # Routing the changed nets alone stopped twice in one ECO with DRT-1231
  # at pins that no repair had touched, as it did in the partition.
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
  }
  route_in_detail $report_dir/7_eco_drc.rpt 3
}

# Save, then report the shift mode on the layout as extracted after any
# change. The final stage reports the functional mode.
write_db $::env(STAGE_OUTPUT)
if {$change} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(LEVEL_BUILD)/7_eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(LEVEL_BUILD)/7_eco.spef
  }
  puts [format "7_eco_shift: extracted hold WNS %.1f ps" [worst_hold]]
  report_stage 7_eco_shift $report_dir
}

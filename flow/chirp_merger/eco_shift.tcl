# Chirp merger shift-mode ECO

# Repairs the shift mode's hold, removal and output hold on the extracted
# routed layout, places the new cells and routes their nets globally. The
# functional ECO that follows routes them in detail with its own, from the
# list of changed nets that this stage writes. The shift mode runs in a
# session of its own because its constraints cannot be read over the
# functional ones: the functional mode's false hold paths from the
# register port, the reset ports and the chains would stay and hide the
# shift mode's misses there.

set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/chirp_merger/top_stage.tcl
source $::env(PROJECT_ROOT)/flow/common/report.tcl
source $::env(PROJECT_ROOT)/flow/common/eco.tcl
set report_dir $::env(LEVEL_BUILD)/reports
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER

# Read the routed layout's parasitics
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
set hold [worst_hold]
set removal_count [llength [concat {*}[dict values [removal_misses $removal_margin]]]]
puts [format "7_eco_shift: hold WNS %.1f ps, %d pins under %d ps of removal slack" \
  $hold $removal_count $removal_margin]

set touched {}
if {$hold >= $port_hold_margin && !$removal_count} {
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
  if {[catch {repair_output_hold $pad_buffer $port_hold_margin 8} message]} {
    puts "7_eco_shift: $message"
    report_port_hold [all_outputs] $port_hold_margin
  }
  puts [format "7_eco_shift: hold WNS %.1f ps after repair" [worst_hold]]

  # Legalize the new cells with the others held where they are. The
  # legalizer fails on LOCKED cells here, so they are held FIRM.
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

  # Find the nets of new, resized and moved cells
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }

  # Route them globally, so that their guides go to the functional ECO
  global_route -end_incremental
}
puts "7_eco_shift: [dict size $touched] nets to route in detail"

# Save the database and the list of changed nets
set list [open $::env(LEVEL_BUILD)/7_eco_shift.nets w]
puts $list [join [dict keys $touched] \n]
close $list
write_db $::env(STAGE_OUTPUT)

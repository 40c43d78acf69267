# Chirp merger routed ECO

# Pads the clk_core branches again where the extracted routed layout shows
# them apart, then repairs the slew, setup and hold misses that it still
# shows at either corner. Only the nets of new, resized and moved cells,
# and those that the shift-mode ECO changed, are routed again. With nothing
# to change, the database passes unchanged.

set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/chirp_merger/figures.tcl
source $::env(PROJECT_ROOT)/flow/chirp_merger/top_stage.tcl
source $::env(PROJECT_ROOT)/flow/common/report.tcl
source $::env(PROJECT_ROOT)/flow/chirp_merger/fill.tcl
source $::env(PROJECT_ROOT)/flow/common/detail_route.tcl
source $::env(PROJECT_ROOT)/flow/common/clock_tree.tcl
source $::env(PROJECT_ROOT)/flow/chirp_merger/clock_branches.tcl
source $::env(PROJECT_ROOT)/flow/common/eco.tcl
set report_dir $::env(LEVEL_BUILD)/reports
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER

# Read the routed layout's parasitics, which the routing stage extracted
# after saving, since extraction drops the router's patches from the
# database. ASAP7 has one rule set, so one extraction serves both corners.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(LEVEL_BUILD)/7_route.spef
}
report_stage 7_route $report_dir

# Find the worst setup and hold over both corners
proc worst_slacks {} {
  set setup inf
  set hold inf
  foreach corner {slow fast} {
    set setup [expr {min($setup, [sta::worst_slack -corner $corner -max])}]
    set hold [expr {min($hold, [sta::worst_slack -corner $corner -min])}]
  }
  return [list $setup $hold]
}
lassign [worst_slacks] setup hold
puts [format "7_eco: routed setup WNS %.1f ps, hold WNS %.1f ps over both corners" $setup $hold]

# Find how far the branches lie apart
read_clock_branches [clock_branch_heads]
report_branches 7_route $report_dir/7_route.branches.txt
set pad_tolerance 6.0
set pad_buffer BUFx2_ASAP7_75t_L
set arrivals [branch_arrivals slow]
set means [lmap times [dict values $arrivals] {lindex $times 0}]
set apart [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
puts [format "7_eco: branches %.1f ps apart at the slow corner" $apart]

# Count the slew, capacitance and fanout misses
tee -quiet -variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set electrical_misses [regexp -all -line {VIOLATED} $electrical]
puts "7_eco: $electrical_misses slew, capacitance and fanout misses"

# The first sign-off run missed hold at scan inputs by up to 22 ps. Port
# paths count from a reference register that this session, with two
# corners, picks apart from sign-off, so ports keep a margin of their own
# and any hold slack under it calls for a change.
set port_hold_margin 25

# The input buffers that the first ECO added took m_axis_tready 31 ps past
# its setup budget, so an input keeps this much setup slack
set port_setup_margin 40
# Take the nets that the shift-mode ECO changed
set shift_nets {}
set list [open $::env(LEVEL_BUILD)/7_eco_shift.nets]
foreach name [split [string trim [read $list]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "The shift-mode ECO's net $name is not in the database"
  }
  dict set shift_nets $name $net
}
close $list
puts "7_eco: [dict size $shift_nets] nets from the shift-mode ECO"

set change [expr {[dict size $shift_nets] || $setup < 0 || $hold < $port_hold_margin
  || $apart > $pad_tolerance || $electrical_misses > 0}]
if {!$change} {
  puts "7_eco: nothing to change"
} else {
  # Note each cell's master and place, and free the rows
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  remove_fillers

  # Pad the branches, then repair on the extracted parasitics with the
  # stage's small margins, the global router following the changes
  global_route -start_incremental
  pad_branches slow $pad_tolerance $pad_buffer {}

  # The first sign-off run found five pins up to 9% over the slew limit
  # after this repair, on long nets into the partitions, so slew and
  # capacitance keep a margin of 10%
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 2
  repair_timing -hold -hold_margin 2 -setup_margin 2

  # Leave to sign-off any input that the rounds cannot bring to the margin,
  # since one input's hold did not move with its added buffers
  if {[catch {repair_port_hold $pad_buffer $port_hold_margin 8 $port_setup_margin} message]} {
    puts "7_eco: $message"
    foreach port [all_inputs] {
      set slack [get_property $port slack_min]
      if {$slack ne "" && $slack ne "INF" && $slack < $port_hold_margin} {
        puts [format "7_eco: input %s hold slack %.1f ps" [get_full_name $port] $slack]
      }
    }
  }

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

  # Find the nets of new, resized and moved cells
  set touched $shift_nets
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
  puts "7_eco: [dict size $touched] nets to route again"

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
  route_in_detail $report_dir/7_eco_drc.rpt 3
}

# Save, then report on the layout as extracted after any change
write_db $::env(STAGE_OUTPUT)
if {$change} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(LEVEL_BUILD)/7_eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(LEVEL_BUILD)/7_eco.spef
  }
  lassign [worst_slacks] setup hold
  puts [format "7_eco: repaired setup WNS %.1f ps, hold WNS %.1f ps over both corners" $setup $hold]
  report_stage 7_eco $report_dir
  report_branches 7_eco $report_dir/7_eco.branches.txt
}
write_stage_figures 7_eco $report_dir

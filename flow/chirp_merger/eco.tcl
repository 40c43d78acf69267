# Chirp merger functional ECO

# Pads the clk_core branches again where the extracted routed layout shows
# them apart, then repairs the slew, setup and hold misses that it still
# shows at either corner. The new cells are placed and their nets routed
# globally. The shift-mode ECO that follows repairs hold on the padded
# tree and routes the nets of both in detail, from the list of changed
# nets that this stage writes.

set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/chirp_merger/top_stage.tcl
source $::env(PROJECT_ROOT)/flow/common/report.tcl
source $::env(PROJECT_ROOT)/flow/common/clock_tree.tcl
source $::env(PROJECT_ROOT)/flow/chirp_merger/clock_branches.tcl
source $::env(PROJECT_ROOT)/flow/common/eco.tcl
set report_dir $::env(LEVEL_BUILD)/reports

# Widen the partition's obstructions to those of its routed abstract. A top
# built on the tree database's abstract has each layer blocked a few nm
# short of the routed partition's shapes, and the detailed routing below
# then keeps its spacing to them.
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set lane_master [[ord::get_db] findMaster chirp_lane]
set layer ""
set in_obstructions 0
set lef [open $::env(LEVEL_BUILD)/lane/chirp_lane.lef]
foreach line [split [read $lef] "\n"] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
  } elseif {$in_obstructions && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
    set coordinates {}
    foreach value [list $x1 $y1 $x2 $y2] {
      lappend coordinates [expr {round($value * $dbu)}]
    }
    odb::dbBox_create $lane_master [[[ord::get_db] getTech] findLayer $layer] {*}$coordinates
  } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
  }
}
close $lef
puts "Partition obstructions: [llength [$lane_master getObstructions]] boxes"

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

# Delay the data pins behind the partitions' outputs whose hold slack is
# under the margin (ps), a buffer at each pin and a round at a time. Pins
# with under setup_margin (ps) of setup slack are left alone. The path
# ends are read out first, since a later timing query frees them.
proc repair_partition_hold {buffer margin rounds setup_margin} {
  for {set round 0} {$round < $rounds} {incr round} {
    set ends [lmap path_end [find_timing_paths -path_delay min -from [get_cells u_lane*] \
      -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {$path_end pin}]
    set pins {}
    foreach pin $ends {
      set setup [get_property $pin slack_max]
      if {$setup ne "INF" && $setup < $setup_margin} continue
      dict set pins [get_full_name $pin] $pin
    }
    if {![dict size $pins]} {
      puts "Hold behind the partitions meets $margin ps after $round rounds"
      return
    }
    set index 0
    dict for {name pin} $pins {
      insert_buffer -buffer_cell $buffer -load_pins $pin \
        -buffer_name partition_hold_${round}_$index -net_name partition_held_${round}_$index
      incr index
    }
    puts "Round $round: delayed $index pins behind the partitions"
  }
  puts "Hold behind the partitions still misses $margin ps after $rounds rounds"
}

lassign [worst_slacks] setup hold
puts [format "7_eco: routed setup WNS %.1f ps, hold WNS %.1f ps over both corners" $setup $hold]

# Find how far the branches lie apart
read_clock_branches [clock_branch_heads]
report_branches 7_route $report_dir/7_route.branches.txt
set pad_tolerance 6.0
set pad_buffer BUFx2_ASAP7_75t_L
set arrivals [branch_arrivals slow]

# Pad no partition's branch past 230 ps after its rx_clk at SS, which
# leaves 25 ps of the specification's 255 ps for a pad's own delay and the
# changes of the later stages
set lane_offset_limit 230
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

# Raise each leaf pad whose clock pins' slew at the slow corner passes
# the margin (ps) to BUFx8. The tree stage pads leaves with BUFx4 whatever
# their load, and pads of 30 registers read up to 84 ps at SS at global
# routing, where sign-off allows 60 ps at TT. BUFx8 brought every clock
# pin under 59 ps at SS there.
set clock_slew_margin 65
set clock_drivers {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] <= $clock_slew_margin} continue
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  if {[get_property $driver ref_name] eq "BUFx4_ASAP7_75t_L"} {
    dict set clock_drivers [get_full_name $driver] $driver
  }
}

# The input buffers that the first ECO added took m_axis_tready 31 ps past
# its setup budget, so an input keeps this much setup slack
set port_setup_margin 40
set change [expr {$setup < 0 || $hold < $port_hold_margin || $apart > $pad_tolerance
  || $electrical_misses > 0 || [dict size $clock_drivers] > 0}]
set touched {}
if {!$change} {
  puts "7_eco: nothing to change"
} else {
  # Note each cell's master and place, and free the rows
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  remove_fillers

  # Raise the slow leaf pads, pad the branches, then repair on the
  # extracted parasitics with the stage's small margins, the global router
  # following the changes
  global_route -start_incremental
  dict for {name driver} $clock_drivers {
    replace_cell $driver BUFx8_ASAP7_75t_L
  }
  puts "7_eco: [dict size $clock_drivers] leaf pads raised to BUFx8 for clock slew"
  pad_branches slow $pad_tolerance $pad_buffer {} $lane_offset_limit

  # Swap each clock gate whose enable keeps under the margin (ps) of setup
  # slack to its SLVT twin, of the same footprint. On the padded tree the
  # readout's gates take the clock about 260 ps ahead of their registers,
  # and behind m_axis_tready's 450 ps input delay one of them missed setup
  # by 29.6 ps at global routing. The resizer leaves the gates alone, since
  # they are kept from it.
  set gate_setup_margin 20
  foreach gate [get_cells -filter "ref_name == ICGx1_ASAP7_75t_R"] {
    set slack [get_property [get_pins [get_full_name $gate]/ENA] slack_max]
    if {$slack < $gate_setup_margin} {
      replace_cell $gate ICGx1_ASAP7_75t_SL
      puts [format "7_eco: clock gate %s to SLVT at %.1f ps of enable setup slack" \
        [get_full_name $gate] $slack]
    }
  }

  # The resizer judges a net's buffering by its own wire estimate, which
  # on long nets into all four partitions read under the extraction: at a
  # slew margin of 10% two such drivers stayed 2 to 4% over the limit at
  # sign-off, and at 25% they are sized up
  repair_design -slew_margin 25 -cap_margin 10
  repair_timing -setup -setup_margin 2

  # Flat timing across the partitions read hold at the top's registers
  # behind partition outputs up to 8 ps worse than the partitions' views,
  # which give each output one clock-to-output, so hold keeps 10 ps
  repair_timing -hold -hold_margin 10 -setup_margin 2

  # Flat timing of the final layout read hold at the top's registers
  # straight behind partition outputs up to 15 ps worse than the
  # partitions' views (11.6 ps at FF, 14.9 ps at SS at the register file's
  # counter samples), so those pins keep 22 ps
  repair_partition_hold $pad_buffer 22 4 $port_setup_margin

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

  # Route them globally, so that their guides go to the shift-mode ECO
  global_route -end_incremental
  puts [format "7_eco: repaired setup WNS %.1f ps, hold WNS %.1f ps over both corners, before extraction" \
    {*}[worst_slacks]]
}
puts "7_eco: [dict size $touched] nets to route in detail"

# Save the database and the list of changed nets
set list [open $::env(LEVEL_BUILD)/7_eco_func.nets w]
puts $list [join [dict keys $touched] \n]
close $list
write_db $::env(STAGE_OUTPUT)

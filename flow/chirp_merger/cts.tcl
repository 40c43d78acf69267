# Chirp merger clock trees

# clk_core is built from its pin at the inner corner of the L as a trunk
# of six branches: one to each partition's clk_core pin, one to the bank
# field and one to the west leg's logic. The tree builder grows the two
# local branches from their taps, their early leaves are padded, and every
# branch is then padded at its head to the latest. A partition's branch
# counts with the partition's own insertion, as its Liberty view gives it.
# The banks' clock pins join the tree afterwards, 15 ps ahead of their
# registers at SS. cfg_clk gets a
# tree of its own, and each rx_clk a buffer at its port and a wire to its
# partition's pin.

source $::env(PROJECT_ROOT)/flow/chirp_merger/figures.tcl
source $::env(PROJECT_ROOT)/flow/chirp_merger/top_stage.tcl
source $::env(PROJECT_ROOT)/flow/common/report.tcl
source $::env(PROJECT_ROOT)/flow/common/clock_tree.tcl
source $::env(PROJECT_ROOT)/flow/common/hold_buffers.tcl
source $::env(PROJECT_ROOT)/flow/chirp_merger/clock_branches.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set report_dir $::env(LEVEL_BUILD)/reports
set units [$block getDbUnitsPerMicron]
set clock_buffer BUFx12_ASAP7_75t_L
set clock_master [[ord::get_db] findMaster $clock_buffer]

# Estimate clock wires on M5. The platform's clock estimate (51 ohm/um) is
# nearly three times M5's resistance, and its trees come out too deep.
set_wire_rc -clock -layer M5

# Detach the banks' clock pins, which the tree builder would put on a
# tree of their own, clocked apart from their registers
set detached [detach_macro_clocks $BANK_MASTER clk]

# Place a buffer of the clock tree at x y (um), fed by net, and return its
# output net. A netlist may not give a cell and a net one name, so the
# buffer is NAME_buffer and its net NAME.
proc place_clock_buffer {name net x y} {
  global block units clock_master
  set inst [odb::dbInst_create $block $clock_master ${name}_buffer]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Lay a branch from x0 y0 to x1 y1 (um), west or east first and then
# north or south, with buffers at both ends and at most step um apart, and
# return the net that the last buffer drives
proc lay_branch {name net x0 y0 x1 y1 step} {
  set leg [expr {abs($x1 - $x0)}]
  set length [expr {$leg + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $step)))}]
  for {set index 0} {$index <= $count} {incr index} {
    set along [expr {$index * $length / $count}]
    if {$along <= $leg} {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $leg)}]
    }
    set net [place_clock_buffer ${name}_$index $net $x $y]
  }
  return $net
}

# Split each leaf of the tree whose sinks spread over more than span um
# along x or y, at the widest gap along that side, until none does. The
# part away from the leaf's buffer gets a copy of the buffer on the same
# input net at the part's middle, so that its sinks keep their depth, and
# the old buffer moves to the middle of the part that it keeps. The tree
# builder scales its diameter limit to the shorter side of each clock's
# sink region, so in the tall west leg its leaves came out up to 93 um
# tall and their far registers over the slew limit.
proc split_wide_leaves {span} {
  global block units
  set limit [expr {$span * $units}]
  set queue {}
  foreach net [$block getNets] {
    if {[string match clknet_leaf* [$net getName]]} {
      lappend queue $net
    }
  }
  set splits 0
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]

    # Find the sinks and the longer side of their box
    set places {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] - x y
        lappend places [list $iterm $x $y]
      }
    }
    if {[llength $places] < 2} continue
    set xs [lmap place $places {lindex $place 1}]
    set ys [lmap place $places {lindex $place 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= $limit} continue

    # Cut at the widest gap along the longer side
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $places]
    set cut 0
    set widest -1
    for {set index 0} {$index < [llength $sorted] - 1} {incr index} {
      set gap [expr {[lindex $sorted $index+1 $axis] - [lindex $sorted $index $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $index
      }
    }
    set parts [list [lrange $sorted 0 $cut] [lrange $sorted $cut+1 end]]

    # Keep the part nearer the buffer on the old net
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] driver_x driver_y
    set driver_place [expr {$axis == 1 ? $driver_x : $driver_y}]
    set first_side [expr {abs([lindex $parts 0 end $axis] - $driver_place)}]
    set second_side [expr {abs([lindex $parts 1 0 $axis] - $driver_place)}]
    if {$first_side > $second_side} {
      set parts [lreverse $parts]
    }
    lassign $parts kept moved

    # Drive the other part from a copy of the buffer at its middle
    set name [$net getName]_split
    set suffix 0
    while {[$block findNet $name$suffix] ne "NULL"} {
      incr suffix
    }
    set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split$suffix]
    set copy_net [odb::dbNet_create $block $name$suffix]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach place $moved {
      set iterm [lindex $place 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    foreach {inst part} [list $copy $moved $driver $kept] {
      set x [expr {round([tcl::mathop::+ {*}[lmap place $part {lindex $place 1}]] / double([llength $part]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap place $part {lindex $place 2}]] / double([llength $part]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    puts [format "Split %s (%.1f by %.1f um) into %d and %d sinks" [$net getName] \
      [expr {$width / double($units)}] [expr {$height / double($units)}] [llength $kept] [llength $moved]]
    incr splits
    lappend queue $net $copy_net
  }
  puts "Split $splits clock leaves wider than $span um"
}

# Give each rx_clk port one buffer beside its pin, so that every port
# drives a buffer, and leave the rest of the wire to the partition's pin
for {set lane 0} {$lane < 4} {incr lane} {
  set port [$block findBTerm rx_clk$lane]
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {max([$box xMax], [[$block getCoreArea] xMin]) / double($units)}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  set port_net [$port getNet]
  set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set net [place_clock_buffer rx_clk${lane}_port $port_net $x $y]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# Find the port's pin and the sinks that share its net
set core_port [$block findBTerm clk_core]
set core_net [$core_port getNet]
set pin_box [[lindex [$core_port getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}]
set root_y [expr {[[$block getCoreArea] yMin] / double($units)}]
set lane_pins {}
set sinks {}
foreach iterm [$core_net getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[[[$iterm getInst] getMaster] getName] eq "chirp_lane"} {
    dict set lane_pins [[$iterm getInst] getName] $iterm
  } else {
    lappend sinks $iterm
  }
}

# Split the top's sinks between the bank field and the west leg, halfway
# between the partitions' east edge and the bank field's west edge
set lane_east 0
foreach name [dict keys $lane_pins] {
  set lane_east [expr {max($lane_east, [[[$block findInst $name] getBBox] xMax])}]
}
set bank_west inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $BANK_MASTER} {
    set bank_west [expr {min($bank_west, [[$inst getBBox] xMin])}]
  }
}
set split [expr {($lane_east + $bank_west) / 2.0}]
set groups {banks {} logic {}}
foreach iterm $sinks {
  lassign [[$iterm getInst] getLocation] x y
  dict lappend groups [expr {$x >= $split ? "banks" : "logic"}] $iterm
}
puts [format "clk_core: %d sinks in the bank field, %d in the west leg, split at x %.1f um" \
  [llength [dict get $groups banks]] [llength [dict get $groups logic]] [expr {$split / $units}]]

# Drive the trunk from a root buffer just inside the pin
set trunk [place_clock_buffer clk_core_root $core_net $root_x $root_y]

# Branch to each partition's pin, west along the south edge and then north
# along the partitions' east edge, ending at the pin
set branch_step 130.0
set heads {}
dict for {name iterm} $lane_pins {
  lassign [$iterm getAvgXY] - px py
  set px [expr {$px / double($units) + 1.0}]
  set py [expr {$py / double($units)}]
  $iterm disconnect
  set net [lay_branch clk_core_${name} $trunk $root_x $root_y $px $py $branch_step]
  $iterm connect $net
  lappend heads ${name} clk_core_${name}_0_buffer
}

# Branch to each local group's tap at the middle of its sinks
set tap_nets {}
foreach group {banks logic} {
  set xs {}
  set ys {}
  foreach iterm [dict get $groups $group] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set tx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $units}]
  set ty [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $units}]
  set net [lay_branch clk_core_${group} $trunk $root_x $root_y $tx $ty $branch_step]
  foreach iterm [dict get $groups $group] {
    $iterm disconnect
    $iterm connect $net
  }
  lappend tap_nets [$net getName]
  lappend heads $group clk_core_${group}_0_buffer
}

# Grow the local trees from the taps and cfg_clk's from its port. Left to
# find the clock nets itself, the tree builder balances each clock gate's
# tree against the registers beside the gate; given the nets by name it
# did not, and gated registers came out up to 190 ps late. It also
# rebuilds every clock net that it finds, the trunk too, and lost some of
# the trunk's sinks there. So the trunk is cut from the pin for the while,
# and each tap drives a clock of its own. Leaves stay within 40 um, since
# wider ones left a few clock pins over the 60 ps slew limit at TT. The
# tree builder scales that limit to the shorter side of a clock's sink
# region, so leaves that come out wider are split after it.
set root_input [[$block findInst clk_core_root_buffer] findITerm A]
$root_input disconnect
foreach net $tap_nets {
  create_clock -name $net -period 888.889 [get_pins ${net}_buffer/Y]
}
set cluster_diameter 40
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable \
  -sink_clustering_max_diameter $cluster_diameter
foreach net $tap_nets {
  delete_clock [get_clocks $net]
}
$root_input connect $core_net
split_wide_leaves $cluster_diameter
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the branches' registers and the partition's own insertion
read_clock_branches $heads
report_branches 6_cts_unpadded $report_dir/6_cts_unpadded.branches.txt

# Pad the early leaves of the local trees to within 15 ps of the latest at
# SS, before the branches are balanced. The readout's staging registers
# behind their clock gates and the bank writers otherwise spread over
# 90 ps.
set leaf_tolerance 15
set leaf_rounds 3
pad_leaves clk_core slow $leaf_tolerance BUFx4_ASAP7_75t_L $leaf_rounds

# Pad the earlier branches at their heads to the latest at the slow corner.
# The specification wants clk_core at each partition's pin at most 255 ps
# after its rx_clk. Placement parasitics put the pins 28 to 43 ps later
# than the extracted routed layout does, so no partition's branch is padded
# past 255 ps here, and the ECO pads them on the extracted layout.
set pad_tolerance 6.0
set pad_buffer BUFx2_ASAP7_75t_L
set lane_offset_limit 255
pad_branches slow $pad_tolerance $pad_buffer {estimate_parasitics -placement} $lane_offset_limit

# Pad cfg_clk at its port up to clk_core's mean at the slow corner. In
# shift mode one tester clock drives every clock port, and cfg_clk's
# shallow tree left the register port's paths into the core side 300 ps
# short of hold.
proc register_mean {clock corner} {
  sta::worst_slack_cmd max
  return [lindex [spread [lmap pin [register_clock_pins $clock] {clock_arrival $pin $clock $corner}]] 0]
}
set config_port [$block findBTerm cfg_clk]
set pin_box [[lindex [$config_port getBPins] 0] getBBox]
set pad_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}]
set pad_y [expr {[[$block getCoreArea] yMax] / double($units)}]
set target [register_mean clk_core slow]
set config_pads 0
while {$target - [register_mean cfg_clk slow] > $pad_tolerance && $config_pads < 60} {
  set loads [lmap iterm [[$config_port getNet] getITerms] {sta_pin $iterm}]
  insert_buffer -buffer_cell $pad_buffer -load_pins $loads -location [list $pad_x $pad_y] \
    -buffer_name cfg_clk_pad_buffer -net_name cfg_clk_pad
  incr config_pads
  estimate_parasitics -placement
}
puts [format "Padded cfg_clk with %d buffers: registers at %.1f ps, clk_core's at %.1f ps" \
  $config_pads [register_mean cfg_clk slow] $target]
report_branches 6_cts_padded $report_dir/6_cts_padded.branches.txt

# Hang each bank's clock pin on a buffer of its own, 15 ps (at SS) before
# the registers that feed it, inside their spread. Hold at the bank inputs
# is then met by data-path repair, not by clock skew.
set macro_clock_early 15
set macro_clock_reach 120
set macro_pad_limit 6
attach_macro_clocks $detached clk clk_core clk_core slow $clock_buffer $macro_clock_early $macro_clock_reach \
  bank_clock BUFx2_ASAP7_75t_L $macro_pad_limit

# Legalize the tree
detailed_placement
source $::env(PROJECT_ROOT)/flow/common/connect_supplies.tcl

# Read the constraints again with the tree built, so that the port budgets
# count from the registers' mean clock arrival, and free scan_en as
# top_stage.tcl does
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_top_clock_trees 6_cts_tree $report_dir/6_cts_tree.clocks.txt {slow fast} {scan_en test_mode}
report_stage 6_cts_tree $report_dir

# Repair setup, then hold at both corners. The hold margin covers the
# difference between placement parasitics and extraction.
set setup_margin 10
set hold_margin 5
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# Legalize the repairs
detailed_placement
optimize_mirroring
check_placement -verbose
source $::env(PROJECT_ROOT)/flow/common/connect_supplies.tcl

# Report and save
estimate_parasitics -placement
report_stage 6_cts $report_dir
report_top_clock_trees 6_cts $report_dir/6_cts.clocks.txt {slow fast} {scan_en test_mode}
report_branches 6_cts $report_dir/6_cts.branches.txt
report_hold_buffers 6_cts $report_dir/6_cts.hold_buffers.txt
write_stage_figures 6_cts $report_dir
write_db $::env(STAGE_OUTPUT)

# Lane partition hold ECO on the routed database

# Shift mode, timed on the extracted routing, misses hold and removal by a
# few ps where the tree stage's estimates did not: the Gray pointers and
# FIFO entries into the core domain, the scan inputs, and the core reset
# into its synchronizers. This stage reads the shift constraints, repairs
# those, and routes the layout again.

set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/common/stage.tcl
source $::env(PROJECT_ROOT)/flow/common/report.tcl
source $::env(PROJECT_ROOT)/flow/common/hold_buffers.tcl
source $::env(PROJECT_ROOT)/flow/common/eco.tcl
source $::env(PROJECT_ROOT)/flow/common/port_nets.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER
set report_dir $::env(LEVEL_BUILD)/reports

# Name the leaf pads' nets apart from their buffers, as the extraction did
name_nets_apart_from_cells

# Read the extracted routing. scan_en stays free: sign-off's shift mode
# also checks hold at the flops' data pins, which this timer leaves
# unchecked once scan_en is held at 1.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_stage 7_4_eco_before $report_dir

# Free the rows and start an incremental global route
remove_fillers
global_route -start_incremental
set before [instance_masters]

# Raise each leaf pad whose clock pins' slew at the slow corner passes the
# margin (ps) to BUFx8, as the top's ECO does. The tree stage pads leaves
# with BUFx4 whatever their load, and two pads of 9 and 12 registers gave
# 77.5 ps at TT on the routed layout, where sign-off allows 60. On the
# same wires BUFx8 read 57.1 ps there.
set clock_slew_margin 65
set clock_drivers {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] <= $clock_slew_margin} continue
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  if {[get_property $driver ref_name] eq "BUFx4_ASAP7_75t_L"} {
    dict set clock_drivers [get_full_name $driver] $driver
  }
}
dict for {name driver} $clock_drivers {
  replace_cell $driver BUFx8_ASAP7_75t_L
  puts "7_4_eco: leaf pad $name raised to BUFx8 for clock slew"
}

# Pad each other leaf whose clock pins pass the margin (ps) at the slow
# corner with a BUFx8 at its registers' centre. Three gated leaves of the
# arbiter's buffer, each of 10 registers over 45 um, read up to 90 ps at
# TT from their BUFx12, and BUFx24 there still read 86 ps, since the
# leaf's wire sets the slew. A wire's slew changes little between corners,
# so this margin lies below the 60 ps that sign-off allows at TT.
set leaf_slew_margin 55
set slow_leaves {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] <= $leaf_slew_margin} continue
  set net [get_nets -of_objects $pin]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  if {[get_property $driver ref_name] ni {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}} {
    dict set slow_leaves [get_full_name $net] $net
  }
}

# A leaf whose registers span more than the limit (um) along its longer
# side is split at its widest gap until each part fits, and each part
# gets its own pad. The tree stage gave the sender's gated clock a leaf of
# 10 registers over 114 um, whose one pad at the centre read 76 ps at SS
# on the routed layout. The tree's dummy loads stay on the leaf.
set pad_span_limit 60
set units [[ord::get_db_block] getDbUnitsPerMicron]
dict for {name net} $slow_leaves {
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "CLK"} continue
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    lappend loads [list $pin [expr {double($x) / $units}] [expr {double($y) / $units}]]
  }

  # Split each part wider than the limit at its widest gap
  set parts {}
  set pending [list $loads]
  while {[llength $pending]} {
    set part [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set xs [lmap load $part {lindex $load 1}]
    set ys [lmap load $part {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= $pad_span_limit} {
      lappend parts $part
      continue
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set part [lsort -real -index $axis $part]
    set widest 0
    set cut 1
    for {set index 1} {$index < [llength $part]} {incr index} {
      set gap [expr {[lindex $part $index $axis] - [lindex $part [expr {$index - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $index
      }
    }
    lappend pending [lrange $part 0 [expr {$cut - 1}]] [lrange $part $cut end]
  }

  # Pad each part at its centre
  foreach part $parts {
    set pins [lmap load $part {lindex $load 0}]
    set xs [lmap load $part {lindex $load 1}]
    set ys [lmap load $part {lindex $load 2}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
      -buffer_name clk_core_slew_pad -net_name clk_core_slew_pad
    puts [format "7_4_eco: leaf %s padded with a BUFx8 for clock slew, %d registers at (%.1f, %.1f)" \
      $name [llength $pins] $x $y]
  }
}

# Repair hold and removal. Sign-off read hold within 1 ps of this session
# between registers, but the core reset's removal 16 ps and input ports'
# hold up to 13 ps worse, hence the larger margins at the ports.
set hold_margin 8
set removal_margin 25
set port_hold_margin 20
repair_timing -hold -hold_margin $hold_margin
repair_removal BUFx2_ASAP7_75t_L $removal_margin 8

# Give the inputs up to eight rounds, and leave to the swap stage and
# sign-off an input that they cannot bring to the margin, named with its
# slack
if {[catch {repair_port_hold BUFx2_ASAP7_75t_L $port_hold_margin 8} message]} {
  puts "7_4_eco: $message"
  foreach port [all_inputs] {
    set slack [get_property $port slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $port_hold_margin} {
      puts [format "7_4_eco: input %s hold slack %.1f ps" [get_full_name $port] $slack]
    }
  }
}

# Legalize the new cells only
set locked [lock_cells $before]
detailed_placement
unlock_cells $locked
check_placement -verbose
set changed [unroute_changed_nets $before]
puts "Unrouted $changed changed nets"
global_route -end_incremental -congestion_report_file $report_dir/7_4_eco_congestion.rpt

# Fill the rows again and join the supplies ahead of detailed routing, so
# that the router sees the decap cells' metal, as in the routing stage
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

# Route every net again from its guides, as the routing stage does. Of
# seven router runs on this layout that routed only the changed nets, five
# stopped with DRT-1231 at a pin that no repair had touched, 10 to 40
# minutes in, each retry at another such pin, and one kept 890 violations.
if {$changed} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  puts "Unrouted all $count signal nets"
  detailed_route -output_drc $report_dir/7_4_eco_drc.rpt -verbose 1
} else {
  file delete -force $report_dir/7_4_eco_drc.rpt
}

# Report and save
set drc_count 0
if {[file exists $report_dir/7_4_eco_drc.rpt]} {
  set drc_count [llength [regexp -all -inline -line {^violation type} [read [open $report_dir/7_4_eco_drc.rpt]]]]
}
puts "7_4_eco: $drc_count routing violations"
report_hold_buffers 7_4_eco $report_dir/7_4_eco.hold_buffers.txt
write_db $::env(STAGE_OUTPUT)

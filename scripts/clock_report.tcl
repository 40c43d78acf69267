# Clock tree latency at one corner

# Links the netlists, reads the parasitics and the functional constraints,
# and prints each measured clock's latency at its sinks, and its arrival at
# each of the partition's clock pins, as "DATA" lines for
# scripts/clock_report.py. Run by sta.
#
# MEASURE_CORNER      SS, TT or FF
# MEASURE_VTS         threshold voltages of the kit's Liberty to read
# MEASURE_LIBS        further Liberty files of this corner (RAMs)
# MEASURE_NETLISTS    the netlists, the partition's first
# MEASURE_TOP         the top module
# MEASURE_PARTITION   the partition's module, or empty when it stands alone
# MEASURE_TOP_SPEF    the top's parasitics at this corner
# MEASURE_LANE_SPEF   the partition's parasitics, read at each of its instances
# MEASURE_SDC         the functional constraints
# MEASURE_CLOCKS      clocks measured over the whole design
# MEASURE_PIN_CLOCKS  the partition's clock pins, whose clocks are measured
#                     inside each instance from that pin
# MEASURE_REPORTS     prefix of the report files

set corner $::env(MEASURE_CORNER)
suppress_msg 1212
source [file join [file dirname [info script]] parasitics.tcl]

# Read the kit's Liberty at this corner, and the RAMs' single view
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt $::env(MEASURE_VTS) {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach lib $::env(MEASURE_LIBS) {
  read_liberty $lib
}

# Link the design and find the partition's instances
foreach netlist $::env(MEASURE_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(MEASURE_TOP)
if {$::env(MEASURE_PARTITION) eq ""} {
  set partitions {}
} else {
  set partitions [lsort [lmap cell [get_cells -filter "ref_name == $::env(MEASURE_PARTITION)" *] {
    get_full_name $cell
  }]]
}
puts "DATA partitions [llength $partitions] $partitions"

# Read the parasitics, the partition's at each instance
read_spef $::env(MEASURE_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(MEASURE_LANE_SPEF)
}

# Name the loaded nets that the parasitics miss
puts "DATA annotation [unannotated_nets $::env(MEASURE_REPORTS)_annotation.rpt]"

# Read the constraints with the clocks propagated. Latencies are taken as
# built, so the derates come off.
set ::clock_tree_built 1
read_sdc $::env(MEASURE_SDC)
unset_timing_derate

# Return the edge of the clock pin that launches data: the edge of its clock
# to output arc, rise for a flop and fall for a low latch
proc active_edge {pin} {
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set active rise
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return [expr {$active in {rise ^} ? "rise" : "fall"}]
}

# Return the latest arrival of a clock's edge at a pin, less the time of
# the source edge, in ps; or "none" when another clock arrives
proc pin_latency {pin edge clock_name} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
  if {$path eq "NULL" || ![regexp { (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> name mark]
      || $name ne $clock_name} {
    return none
  }
  set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
  return [expr {([$path arrival] - [[sta::find_clock $clock_name] time $source_edge]) * 1e12}]
}

# Return the latency of a clock's active edge at a sink
proc sink_latency {pin clock_name} {
  return [pin_latency $pin [active_edge $pin] $clock_name]
}

# Print one clock's latency at its sinks under a scope, less the arrival at
# the scope's clock pin. Clock gates are part of the tree, not its sinks.
proc report_clock {label clock_name scope origin} {
  set count 0
  set skipped 0
  set earliest {}
  set latest {}

  # List every sink's latency over the whole design
  set sinks ""
  if {$scope eq ""} {
    set sinks [open $::env(MEASURE_REPORTS)_${clock_name}_sinks.txt w]
  }
  foreach pin [all_registers -clock_pins] {
    if {$scope ne "" && ![string match $scope/* [get_full_name $pin]]} {
      continue
    }
    if {$clock_name ni [lmap clock [get_property $pin clocks] {get_full_name $clock}]} {
      continue
    }
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set latency [sink_latency $pin $clock_name]
    if {$latency eq "none"} {
      incr skipped
      continue
    }
    set latency [expr {$latency - $origin}]
    incr count
    if {$sinks ne ""} {
      set cell [$pin instance]
      set kind [expr {[get_property [$cell liberty_cell] is_memory] ? "memory" : "register"}]
      puts $sinks [format "%.3f %s %s" $latency $kind [get_full_name $pin]]
    }
    if {$earliest eq "" || $latency < [lindex $earliest 0]} {
      set earliest [list $latency [get_full_name $pin]]
    }
    if {$latest eq "" || $latency > [lindex $latest 0]} {
      set latest [list $latency [get_full_name $pin]]
    }
  }
  if {$sinks ne ""} {
    close $sinks
  }
  if {$count == 0} {
    puts "DATA clock $label $clock_name 0"
    return
  }
  puts [format "DATA clock %s %s %d %d %.3f %s %.3f %s" $label $clock_name $count $skipped \
    [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1]]
}

# Return the clocks and the arrival, in ps, at a clock pin of the partition.
# A hierarchical pin has neither, so read the leaf pins on its nets outside
# and inside, where the net takes the port's name. The arrival is the rising
# edge's latency at the outside net's driver, a cell or the top's port, 0 at
# a port of the partition alone, or "none" when the pin has no single driver
# or another clock arrives there.
proc pin_clock {name} {
  set nets {}
  set net [sta::find_net $name]
  if {$net ne "NULL"} {
    lappend nets $net
  }
  set pin [sta::find_pin $name]
  set origin none
  if {$pin ne "NULL" && [$pin is_top_level_port]} {
    set origin 0.0
  } elseif {$pin ne "NULL"} {
    lappend nets {*}[get_nets -quiet -of_objects $pin]
  }
  set clocks {}
  set drivers {}
  foreach leaf [get_pins -quiet -of_objects $nets -filter "is_hierarchical == 0"] {
    foreach clock [get_property $leaf clocks] {
      if {[get_full_name $clock] ni $clocks} {
        lappend clocks [get_full_name $clock]
      }
    }
    if {[get_property $leaf direction] eq "output"} {
      lappend drivers $leaf
    }
  }
  foreach port [get_ports -quiet -of_objects $nets] {
    if {[get_property $port direction] eq "input"} {
      lappend drivers [sta::find_pin [get_full_name $port]]
    }
  }
  if {$origin eq "none" && [llength $clocks] == 1 && [llength $drivers] == 1} {
    set origin [pin_latency [lindex $drivers 0] rise [lindex $clocks 0]]
  }
  return [list $clocks $origin]
}

# Count the combinational loops, which a short in a netlist makes
check_setup -loops > $::env(MEASURE_REPORTS)_loops.rpt
set loops 0
set report [open $::env(MEASURE_REPORTS)_loops.rpt]
while {[gets $report line] >= 0} {
  regexp {There (?:is|are) ([0-9]+) combinational loops?} $line -> loops
}
close $report
puts "DATA loops $loops"

# Time the design before reading arrivals
sta::worst_slack_cmd max

# Measure the clocks over the whole design
foreach clock_name $::env(MEASURE_CLOCKS) {
  report_clock all $clock_name "" 0.0
}

# Measure each partition's clocks from its pins
set scopes [expr {[llength $partitions] ? $partitions : [list ""]}]
foreach instance $scopes {
  foreach pin_name $::env(MEASURE_PIN_CLOCKS) {
    set name [expr {$instance eq "" ? $pin_name : "$instance/$pin_name"}]
    lassign [pin_clock $name] clocks origin
    if {[llength $clocks] != 1} {
      puts "DATA pin_clocks $name [llength $clocks]"
      continue
    }
    if {$origin eq "none"} {
      puts "DATA pin_arrival $name [lindex $clocks 0] none"
      continue
    }
    puts [format "DATA pin_arrival %s %s %.3f" $name [lindex $clocks 0] $origin]
    report_clock $name [lindex $clocks 0] $instance $origin
  }
}
puts "DATA done"

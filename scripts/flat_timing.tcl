# Flat timing at one corner and mode

# Links the top's and the partition's netlists, reads each level's
# parasitics (the partition's once for each of its instances), the top's
# constraints of one mode and, for that mode, the partition's timing
# exceptions at each instance. Prints the figures as "DATA" lines for
# scripts/flat_timing.py and writes the worst paths. Run by sta.
#
# MEASURE_CORNER      SS, TT or FF
# MEASURE_VTS         threshold voltages of the kit's Liberty to read
# MEASURE_LIBS        further Liberty files of this corner (RAMs)
# MEASURE_NETLISTS    the partition's netlist, then the top's
# MEASURE_TOP         the top module
# MEASURE_PARTITION   the partition's module
# MEASURE_TOP_SPEF    the top's parasitics at this corner
# MEASURE_LANE_SPEF   the partition's parasitics at this corner
# MEASURE_SDC         the top's constraints of this mode
# MEASURE_EXCEPTIONS  the partition's constraints whose exceptions apply at
#                     each instance in this mode, or empty
# MEASURE_REPORTS     folder for the reports, as PREFIX_setup.rpt and so on

set corner $::env(MEASURE_CORNER)
set prefix $::env(MEASURE_REPORTS)
suppress_msg 1212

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

# Link both levels
foreach netlist $::env(MEASURE_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(MEASURE_TOP)
set partitions [lsort [lmap cell [get_cells -filter "ref_name == $::env(MEASURE_PARTITION)" *] {
  get_full_name $cell
}]]
puts "DATA partitions [llength $partitions] $partitions"
puts "DATA instances [llength [get_cells -hierarchical *]]"

# Read the top's parasitics, then the partition's at each instance
read_spef $::env(MEASURE_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(MEASURE_LANE_SPEF)
}

# Read the top's constraints with the clocks propagated
set ::clock_tree_built 1
read_sdc $::env(MEASURE_SDC)

# Stand in for the timer's commands while a partition's constraints run at
# one of its instances. Its cells and ports become the instance's cells and
# pins, its clocks the top's clocks at those pins. Only the exceptions are
# kept, since the top's constraints give clocks, delays, loads, derates and
# cases. An exception from or to a port runs through the instance's pin,
# since a hierarchical pin is no start or end point. The constraints' own
# variables land in partition_scope, so the instance, its clocks and the
# count of exceptions applied are kept apart in partition_state.
namespace eval partition_state {
  variable instance ""
  variable clocks {}
  variable applied 0
}
namespace eval partition_scope {
  proc prefixed {patterns} {
    upvar #0 partition_state::instance instance
    set names {}
    foreach pattern $patterns {
      lappend names $instance/$pattern
    }
    return $names
  }
  proc get_cells {args} {
    if {[llength $args] != 1} {
      error "get_cells $args: only a list of patterns is read in a partition's constraints"
    }
    return [::get_cells [prefixed [lindex $args 0]]]
  }
  proc get_ports {args} {
    if {[llength $args] != 1} {
      error "get_ports $args: only a list of patterns is read in a partition's constraints"
    }
    return [::get_pins [prefixed [lindex $args 0]]]
  }
  proc get_clocks {args} {
    upvar #0 partition_state::clocks clocks
    set found {}
    foreach name [lindex $args end] {
      if {![dict exists $clocks $name]} {
        error "clock $name of the partition reaches no pin of the instance"
      }
      lappend found {*}[dict get $clocks $name]
    }
    return $found
  }

  # Map each of the partition's clocks to the top's clocks at its pins
  proc create_clock {args} {
    upvar #0 partition_state::clocks clocks
    set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
    set pins [lindex $args end]

    # Read the clocks at the leaf pins on the nets outside and inside each
    # pin, since a hierarchical pin has no clocks of its own. Inside, the
    # net takes the port's name.
    set top_clocks {}
    foreach pin $pins {
      set nets [get_nets -quiet -of_objects $pin]
      set inner [sta::find_net [get_full_name $pin]]
      if {$inner ne "NULL"} {
        lappend nets $inner
      }
      foreach leaf [get_pins -quiet -of_objects $nets -filter "is_hierarchical == 0"] {
        foreach clock [get_property $leaf clocks] {
          if {[get_full_name $clock] ni [lmap known $top_clocks {get_full_name $known}]} {
            lappend top_clocks $clock
          }
        }
      }
    }
    if {$top_clocks eq ""} {
      error "no clock of the top reaches [get_full_name $pins] for the partition's clock $name"
    }
    dict set clocks $name $top_clocks
  }

  # Turn a -from or -to on hierarchical pins into -through, and apply
  proc exception {command arguments} {
    upvar #0 partition_state::applied applied
    set rewritten {}
    foreach word $arguments {
      if {[llength $rewritten] && [lindex $rewritten end] in {-from -to} && [hierarchical_pins $word]} {
        lset rewritten end -through
      }
      lappend rewritten $word
    }

    # The timer reads each calling command as a list, for a warning's line number
    eval [linsert $rewritten 0 ::$command]
    incr applied
  }

  # Return whether a list holds hierarchical pins only
  proc hierarchical_pins {objects} {
    if {$objects eq ""} {
      return 0
    }
    foreach object $objects {
      if {[catch {sta::object_type $object} type] || $type ne "Pin" || ![get_property $object is_hierarchical]} {
        return 0
      }
    }
    return 1
  }
  proc set_max_delay {args} { exception set_max_delay $args }
  proc set_min_delay {args} { exception set_min_delay $args }
  proc set_false_path {args} { exception set_false_path $args }
  proc set_multicycle_path {args} { exception set_multicycle_path $args }

  # Leave the rest to the top's constraints
  foreach command {set_clock_uncertainty set_timing_derate set_case_analysis set_driving_cell
    set_load set_input_delay set_output_delay set_propagated_clock source all_inputs all_outputs
    get_lib_cells at_mean_arrival create_generated_clock set_clock_groups set_input_transition} {
    proc $command {args} {}
  }
}

# Apply the partition's exceptions at each instance. The file is sourced,
# so that the timer finds its line numbers for any warning.
if {$::env(MEASURE_EXCEPTIONS) ne ""} {
  foreach partition $partitions {
    set partition_state::instance $partition
    set partition_state::clocks {}
    set partition_state::applied 0
    namespace eval partition_scope [list ::source $::env(MEASURE_EXCEPTIONS)]
    puts "DATA exceptions $partition $partition_state::applied"
  }
}

# Count the combinational loops, which a short in a netlist makes
check_setup -verbose > ${prefix}_check_setup.rpt
set loops 0
set report [open ${prefix}_check_setup.rpt]
while {[gets $report line] >= 0} {
  regexp {There (?:is|are) ([0-9]+) combinational loops?} $line -> loops
}
close $report
puts "DATA loops $loops"

# Return whether a driver's pin has a wire to any load
proc has_loads {pin} {
  set edges [[lindex [$pin vertices] end] out_edge_iterator]
  set found [$edges has_next]
  $edges finish
  return $found
}

# Count the drivers with loads that no parasitics reached
report_parasitic_annotation -report_unannotated > ${prefix}_annotation.rpt
set unannotated 0
set partial 0
set report [open ${prefix}_annotation.rpt]
set section ""
while {[gets $report line] >= 0} {
  if {[regexp {^Found [0-9]+ unannotated drivers} $line]} {
    set section drivers
  } elseif {[regexp {^Found [0-9]+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {$section eq "drivers" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      puts "DATA unannotated_unknown $name"
    } elseif {[has_loads $pin]} {
      incr unannotated
      if {$unannotated <= 5} {
        puts "DATA unannotated_driver $name"
      }
    }
  } elseif {$section eq "partial" && [regexp {^ \S+$} $line]} {
    incr partial
  }
}
close $report
puts "DATA unannotated $unannotated $partial"

# Print setup and hold
foreach {check side} {setup max hold min} {
  puts [format "DATA %s %.3f %.3f" $check \
    [expr {[sta::worst_slack_cmd $side] * 1e12}] [expr {[sta::total_negative_slack_cmd $side] * 1e12}]]
}

# Write the worst paths of each group, and name the worst endpoint of each check
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > ${prefix}_hold.rpt
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $ends]} {
    set path_end [lindex $ends 0]
    puts [format "DATA worst_%s %.3f %s" $check [expr {[$path_end slack] * 1e12}] [get_full_name [$path_end pin]]]
  }
}
puts "DATA done"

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
# MEASURE_PATH_LIMIT  paths to one end point that a bound's search may find

set corner $::env(MEASURE_CORNER)
set prefix $::env(MEASURE_REPORTS)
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

# Name the loaded nets that the parasitics miss
puts "DATA annotation [unannotated_nets ${prefix}_annotation.rpt]"

# Return the partition instance that holds a pin or port, or nothing
proc partition_of {name} {
  foreach partition $::partitions {
    if {[string first $partition/ $name] == 0} {
      return $partition
    }
  }
  return ""
}

# Count the top's port budgets from the top's own registers, macros aside,
# as its sign-off does with each partition as a Liberty view. Flat, the
# partitions' registers and the RAMs would move the mean clock arrival,
# by 50 to 80 ps in shift mode, and with it every port's budget.
rename ::sta::all_registers ::sta::flat_all_registers
proc ::sta::all_registers {args} {
  set found {}
  foreach object [::sta::flat_all_registers {*}$args] {
    set instance [expr {[sta::object_type $object] eq "Pin" ? [$object instance] : $object}]
    if {[partition_of [get_full_name $object]] eq "" && ![get_property [$instance liberty_cell] is_memory]} {
      lappend found $object
    }
  }
  return $found
}

# Return whether an object is a hierarchical pin, such as a partition's pin
proc is_hierarchical_pin {object} {
  return [expr {![catch {sta::object_type $object} type] && $type eq "Pin"
    && [get_property $object is_hierarchical]}]
}

# Turn the hierarchical pins in an exception's -from and -to into -through,
# since such a pin is no start or end point flat. A list that holds other
# objects as well splits the exception, one for each kind. Return the
# arguments of each exception.
proc through_hierarchical_pins {arguments} {
  set others {}
  set throughs {}
  set plain {-from {} -to {}}
  set pins {-from {} -to {}}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set key [lindex $arguments $index]
    if {$key in {-from -to}} {
      incr index
      foreach object [lindex $arguments $index] {
        if {[is_hierarchical_pin $object]} {
          dict lappend pins $key $object
        } else {
          dict lappend plain $key $object
        }
      }
    } elseif {$key in {-through -rise_through -fall_through}} {
      incr index
      lappend throughs $key [lindex $arguments $index]
    } elseif {$key in {-rise_from -fall_from -rise_to -fall_to}} {
      incr index
      foreach object [lindex $arguments $index] {
        if {[is_hierarchical_pin $object]} {
          error "$key [get_full_name $object]: a partition's pin is read only in -from and -to"
        }
      }
      lappend others $key [lindex $arguments $index]
    } else {
      lappend others $key
    }
  }
  if {[dict get $pins -from] eq "" && [dict get $pins -to] eq ""} {
    return [list $arguments]
  }

  # Keep the pins' order along the path: from, through, to
  foreach {end key} {-from -from -to -to} {
    set choices($end) {}
    if {[dict get $plain $end] ne ""} {
      lappend choices($end) [list $key [dict get $plain $end]]
    }
    if {[dict get $pins $end] ne ""} {
      lappend choices($end) [list -through [dict get $pins $end]]
    }
    if {$choices($end) eq ""} {
      set choices($end) [list {}]
    }
  }
  set variants {}
  foreach from $choices(-from) {
    foreach to $choices(-to) {
      lappend variants [concat $others $from $throughs $to]
    }
  }
  return $variants
}

# Apply the top's exceptions through any partition's pins that they name,
# and record its bounds that ignore clock latency, to give them the
# partitions' own insertion below
set top_bounds {}
set pin_exceptions 0
foreach {command side} {set_max_delay max set_min_delay min set_false_path - set_multicycle_path -} {
  rename ::$command ::flat_$command
  proc ::$command {args} [string map [list SIDE $side COMMAND $command] {
    set variants [through_hierarchical_pins $args]
    if {$variants ne [list $args]} {
      incr ::pin_exceptions
    }
    foreach variant $variants {
      if {"SIDE" ne "-" && "-ignore_clock_latency" in $variant} {
        lappend ::top_bounds SIDE $variant
      }
      eval [linsert $variant 0 ::flat_COMMAND]
    }
  }]
}

# Read the top's constraints with the clocks propagated
set ::clock_tree_built 1
read_sdc $::env(MEASURE_SDC)
rename ::sta::all_registers {}
rename ::sta::flat_all_registers ::sta::all_registers
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
  rename ::$command {}
  rename ::flat_$command ::$command
}
puts "DATA pin_exceptions $pin_exceptions"
foreach name [lsort [array names ::clock_arrival::chosen]] {
  puts "DATA reference [lindex [split $name ,] 0] [lindex [split $name ,] 1]"
}

# Stand in for the timer's commands while a partition's constraints run at
# one of its instances. Its cells, pins and ports become the instance's
# cells and pins, its clocks the top's clocks at those pins. Only the
# exceptions are kept, since the top's constraints give clocks, latencies,
# delays, loads, derates and cases. An exception from or to a port runs
# through the instance's pin, since a hierarchical pin is no start or end
# point. A pattern that matches nothing at the instance stops the run, as
# does any other command of the timer, which would act on the top's
# unprefixed names. The constraints' own variables land in partition_scope,
# so the instance, its clocks and the count of exceptions applied are kept
# apart in partition_state.
namespace eval partition_state {
  variable instance ""
  variable clocks {}
  variable applied 0
}
namespace eval partition_scope {
  # Find each pattern's objects at the instance, and stop on one that matches none
  proc matching {command patterns} {
    upvar #0 partition_state::instance instance
    set found {}
    foreach pattern $patterns {
      set objects [::$command -quiet $instance/$pattern]
      if {$objects eq ""} {
        error "$command $pattern: no object at $instance matches the partition's pattern"
      }
      lappend found {*}$objects
    }
    return $found
  }
  proc get_cells {args} {
    if {[llength $args] != 1} {
      error "get_cells $args: only a list of patterns is read in a partition's constraints"
    }
    return [matching get_cells [lindex $args 0]]
  }
  proc get_pins {args} {
    if {[llength $args] != 1} {
      error "get_pins $args: only a list of patterns is read in a partition's constraints"
    }
    return [matching get_pins [lindex $args 0]]
  }
  proc get_ports {args} {
    if {[llength $args] != 1} {
      error "get_ports $args: only a list of patterns is read in a partition's constraints"
    }
    return [matching get_pins [lindex $args 0]]
  }
  proc get_clocks {args} {
    upvar #0 partition_state::clocks clocks
    if {[llength $args] != 1} {
      error "get_clocks $args: only a list of names is read in a partition's constraints"
    }
    set found {}
    foreach name [lindex $args 0] {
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
      set nets [::get_nets -quiet -of_objects $pin]
      set inner [sta::find_net [::get_full_name $pin]]
      if {$inner ne "NULL"} {
        lappend nets $inner
      }
      foreach leaf [::get_pins -quiet -of_objects $nets -filter "is_hierarchical == 0"] {
        foreach clock [::get_property $leaf clocks] {
          if {[::get_full_name $clock] ni [lmap known $top_clocks {::get_full_name $known}]} {
            lappend top_clocks $clock
          }
        }
      }
    }
    if {$top_clocks eq ""} {
      error "no clock of the top reaches [::get_full_name $pins] for the partition's clock $name"
    }
    dict set clocks $name $top_clocks
  }

  # Apply an exception with its hierarchical pins as -through
  proc exception {command arguments} {
    upvar #0 partition_state::applied applied

    # The timer reads each calling command as a list, for a warning's line number
    foreach variant [::through_hierarchical_pins $arguments] {
      eval [linsert $variant 0 ::$command]
    }
    incr applied
  }
  proc set_max_delay {args} { exception set_max_delay $args }
  proc set_min_delay {args} { exception set_min_delay $args }
  proc set_false_path {args} { exception set_false_path $args }
  proc set_multicycle_path {args} { exception set_multicycle_path $args }

  # Leave the rest to the top's constraints
  foreach command {set_clock_uncertainty set_clock_latency set_timing_derate set_case_analysis
    set_driving_cell set_load set_input_delay set_output_delay set_propagated_clock source
    all_clocks all_inputs all_outputs get_lib_cells at_mean_arrival create_generated_clock
    set_clock_groups set_input_transition} {
    proc $command {args} {}
  }

  # Stop on the timer's other commands, which Tcl would find in the global
  # namespace. Its objects' commands, named like _1a2b_p_Pin, are left alone.
  set child [interp create]
  set builtins [interp eval $child {info commands}]
  interp delete $child
  foreach command [info commands ::*] {
    set name [namespace tail $command]
    if {$name in $builtins || [regexp {^_[0-9a-f]+_p_} $name]
        || [info commands [namespace current]::$name] ne ""} {
      continue
    }
    proc $name {args} [string map [list NAME $name] {
      error "NAME $args: the timer's command is not read in a partition's constraints"
    }]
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

# Return a clock's arrival at a partition's pin, from the first cells
# inside, since a hierarchical pin has no arrival of its own
proc pin_clock_arrival {partition clock side} {
  set pins {}
  foreach pin [get_pins $partition/*] {
    set inner [sta::find_net [get_full_name $pin]]
    if {$inner eq "NULL"} {
      continue
    }
    set leaves [get_pins -quiet -of_objects $inner -filter "is_hierarchical == 0"]
    foreach leaf $leaves {
      if {$clock in [lmap known [get_property $leaf clocks] {get_full_name $known}]} {
        lappend pins $pin
        set clock_leaves $leaves
        break
      }
    }
  }
  if {[llength $pins] != 1} {
    error "clock $clock reaches $partition at [llength $pins] pins, so its insertion inside is unknown"
  }
  set times [lmap leaf $clock_leaves {get_property $leaf arrival_${side}_rise}]
  return [tcl::mathfunc::$side {*}$times]
}

# Return a register clock pin's insertion inside its partition: clock, side
proc inner_insertion {clock_pin clock side} {
  set partition [partition_of [get_full_name $clock_pin]]
  set arrival [get_property $clock_pin arrival_${side}_rise]
  return [expr {$arrival - [pin_clock_arrival $partition $clock $side]}]
}

# Return the register clock pin of an end point's instance
proc register_clock_pin {pin} {
  foreach other [get_pins -of_objects [$pin instance]] {
    if {[get_property $other is_register_clock]} {
      return $other
    }
  }
  error "[get_full_name $pin] has no register clock pin"
}

# Return whether a bound's -from may hold a start point inside a
# partition: a clock, or an object inside one
proc partition_starts {objects} {
  foreach object $objects {
    if {[catch {sta::object_type $object} type] || $type eq "Clock"} {
      return 1
    }
    set name [get_full_name $object]
    if {$name in $::partitions || [partition_of $name] ne ""} {
      return 1
    }
  }
  return 0
}

# Return the start, end and capture clock of each path of a bound, the
# clock empty at an end without one, such as an output without a delay.
# Where no path of the bound can start inside a partition, only the end
# points inside one need their paths. The search grows until each end
# point has fewer paths than it asks for, so that every path of the bound
# that a partition's insertion applies to is found. An end point that
# reaches the limit is reported, and fails.
set path_limit $::env(MEASURE_PATH_LIMIT)
set group_limit 100000
proc bound_paths {side filters} {
  set launch 1
  foreach {key objects} $filters {
    if {$key eq "-from"} {
      set launch [partition_starts $objects]
    }
  }

  # Find the end points inside a partition, and search for their paths only
  if {!$launch} {
    set ends {}
    set path_ends [find_timing_paths -path_delay $side {*}$filters -group_path_count $::group_limit]
    if {[llength $path_ends] >= $::group_limit} {
      puts "DATA path_limit $::group_limit all"
      return {}
    }
    foreach path_end $path_ends {
      if {[partition_of [get_full_name [$path_end pin]]] ne ""} {
        lappend ends [$path_end pin]
      }
    }
    if {$ends eq ""} {
      return {}
    }
    set ends [lsort -unique $ends]
    set kept {}
    foreach {key objects} $filters {
      if {$key ne "-to"} {
        lappend kept $key $objects
      }
    }
    set filters [concat $kept [list -to $ends]]
  }
  set count [expr {min(8, $::path_limit)}]
  while 1 {
    # Read the paths' names first, since a later query clears the paths found
    set found {}
    set per_end {}
    set path_ends [find_timing_paths -path_delay $side {*}$filters -group_path_count $::group_limit \
      -endpoint_path_count $count -unique_paths_to_endpoint]
    foreach path_end $path_ends {
      set end [get_full_name [$path_end pin]]
      dict incr per_end $end
      if {[$path_end is_path_delay]} {
        set path [$path_end path]
        set clock [$path_end target_clk]
        lappend found [get_full_name [[$path start_path] pin]] $end \
          [expr {$clock eq "NULL" ? "" : [get_full_name $clock]}]
      }
    }
    if {[llength $path_ends] >= $::group_limit} {
      puts "DATA path_limit $::group_limit all"
      return $found
    }
    set full [dict keys [dict filter $per_end script {end number} {expr {$number >= $count}}]]
    if {$full eq ""} {
      return $found
    }
    if {$count >= $::path_limit} {
      puts "DATA path_limit $count [lindex $full 0]"
      return $found
    }
    set count [expr {min($count * 4, $::path_limit)}]
  }
}

# Give the top's bounds that ignore clock latency the insertion inside each
# partition that they reach. The top is signed off with the partition as a
# Liberty view, whose arcs count that insertion, and the bound ignores only
# the top's tree. Flat, the timer would ignore both, and so move the partition's
# capture clock earlier and its launch clock later by its whole insertion. Each
# path in or out of a partition gets a bound of its own between its end points,
# longer by the capture insertion and shorter by the launch insertion.
set pin_bounds 0
set pending [dict create]
foreach {side arguments} $top_bounds {
  set value ""
  set filters {}
  set throughs {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set key [lindex $arguments $index]
    if {$key in {-from -through -to}} {
      incr index
      lappend filters $key [lindex $arguments $index]
      if {$key eq "-through"} {
        lappend throughs $key [lindex $arguments $index]
      }
    } elseif {[string is double -strict $key] && $value eq ""} {
      set value $key
    } elseif {$key ne "-ignore_clock_latency"} {
      error "set_${side}_delay $arguments: only -from, -through and -to are read in a bound that ignores clock latency"
    }
  }
  # An end without a clock, such as a pin that a constant blocks, has no
  # capture insertion to count
  foreach {start end capture_clock} [bound_paths $side $filters] {
    set capture [expr {[partition_of $end] ne "" && $capture_clock ne ""}]
    set launch [expr {[partition_of $start] ne ""}]
    if {!$capture && !$launch} {
      continue
    }
    set start_pin [sta::find_pin $start]
    set end_pin [sta::find_pin $end]
    set adjusted $value
    set early [expr {$side eq "max" ? "min" : "max"}]
    if {$capture} {
      set end_pin [register_clock_pin $end_pin]
      set adjusted [expr {$adjusted + [inner_insertion $end_pin $capture_clock $early]}]
    }
    if {$launch} {
      set start_pin [register_clock_pin $start_pin]
      set launch_clock [get_full_name [lindex [get_property $start_pin clocks] 0]]
      set adjusted [expr {$adjusted - [inner_insertion $start_pin $launch_clock $side]}]
    }
    set from [expr {[$start_pin is_top_level_port] ? $start_pin : [$start_pin instance]}]
    set to [expr {[$end_pin is_top_level_port] ? $end_pin : [$end_pin instance]}]
    dict set pending [list $side $from $throughs $to] $adjusted
  }
}

# Apply them once all are found, since a new exception clears the paths found
dict for {bound adjusted} $pending {
  lassign $bound side from throughs to
  set_${side}_delay -ignore_clock_latency -from $from {*}$throughs -to $to $adjusted
  incr pin_bounds
}
puts "DATA pin_bounds $pin_bounds"

# Count the combinational loops, which a short in a netlist makes
check_setup -verbose > ${prefix}_check_setup.rpt
set loops 0
set report [open ${prefix}_check_setup.rpt]
while {[gets $report line] >= 0} {
  regexp {There (?:is|are) ([0-9]+) combinational loops?} $line -> loops
}
close $report
puts "DATA loops $loops"

# Print setup and hold
foreach {check side} {setup max hold min} {
  puts [format "DATA %s %.3f %.3f" $check \
    [expr {[sta::worst_slack_cmd $side] * 1e12}] [expr {[sta::total_negative_slack_cmd $side] * 1e12}]]
}

# List every endpoint that misses, with its slack in ps
set missed [open ${prefix}_missed.txt w]
foreach {check side} {setup max hold min} {
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 0 -sort_by_slack] {
    puts $missed [format "%s %.1f %s" $check [expr {[$path_end slack] * 1e12}] [get_full_name [$path_end pin]]]
  }
}
close $missed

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

# Hold risk paths at one corner

# Reads one level at one corner and mode and prints, for each path group
# of the hold risks, the worst hold and setup path to each endpoint with
# the hold buffers on it and its clock skew, as "DATA" lines for
# scripts/hold_risks.py.
#
# MEASURE_INPUT       database, or DEF read on the LEFs in MEASURE_LEFS
# MEASURE_CORNER      SS, TT or FF
# MEASURE_VTS         threshold voltages of the kit's Liberty to read
# MEASURE_LIBS        further Liberty files of this corner (RAMs, partitions)
# MEASURE_SDC         the mode's constraints
# MEASURE_SPEF        parasitics of this corner, or empty to estimate them from placement
# MEASURE_ANNOTATION  file for the parasitics annotation report
# MEASURE_GROUPS      one group a line: name, then the from and to selectors
#                     as Tcl lists of a kind and patterns, empty for any

set corner $::env(MEASURE_CORNER)
suppress_message STA 1212
suppress_message STA 1111
source [file join [file dirname [info script]] parasitics.tcl]

# Read the kit's Liberty at this corner, and the other views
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

# Read the level
set input $::env(MEASURE_INPUT)
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  foreach lef $::env(MEASURE_LEFS) {
    read_lef $lef
  }
  read_def $input
}

# Read the constraints with the clocks propagated, and the parasitics
set ::clock_tree_built 1
read_sdc $::env(MEASURE_SDC)
if {$::env(MEASURE_SPEF) ne ""} {
  read_spef $::env(MEASURE_SPEF)
  puts "DATA parasitics spef"
  puts "DATA annotation [unannotated_nets $::env(MEASURE_ANNOTATION)]"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "DATA parasitics placement"
}
sta::worst_slack_cmd min

# Return the registers that a clock port reaches through buffers, inverters and clock gates
proc domain_registers {port} {
  set registers {}
  set seen {}
  set queue [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      if {[get_property $pin is_register_clock]} {
        lappend registers $cell
        continue
      }
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        lappend queue {*}[get_nets -quiet -of_objects $output]
      }
    }
  }
  return $registers
}

# Return the inputs of a macro's instances, its clock pins left out
proc macro_inputs {master} {
  set pins {}
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Return the objects of a selector: a kind and its patterns
proc select {selector} {
  set patterns [lrange $selector 1 end]
  switch -- [lindex $selector 0] {
    ports { return [get_ports -quiet $patterns] }
    pins { return [get_pins -quiet $patterns] }
    cells { return [get_cells -quiet $patterns] }
    macros { return [get_cells -quiet -filter "ref_name == [lindex $patterns 0]" *] }
    macro_inputs { return [macro_inputs [lindex $patterns 0]] }
    domain { return [domain_registers [lindex $patterns 0]] }
    default { error "unknown selector kind: $selector" }
  }
}

# Return the earliest arrival at a pin, in ps, or "none"
proc earliest_arrival {pin} {
  set earliest none
  foreach edge {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge min]
    if {$path ne "NULL" && $path ne ""} {
      set arrival [expr {[$path arrival] * 1e12}]
      if {$earliest eq "none" || $arrival < $earliest} {
        set earliest $arrival
      }
    }
  }
  return $earliest
}

# Return the hold buffers among a path's pins and the delay that they add, in ps
set hold_name {(^|/)(hold[0-9]+|[a-z_]+_(delay|hold)_[0-9]+_[0-9]+)$}
proc path_hold_buffers {pins} {
  global hold_name
  set names {}
  set delay 0.0
  foreach pin $pins {
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
    set cell [$pin instance]
    if {![regexp $hold_name [get_full_name $cell]]} continue
    lappend names [get_full_name $cell]
    set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
    set input_arrival [earliest_arrival $input]
    set output_arrival [earliest_arrival $pin]
    if {$input_arrival ne "none" && $output_arrival ne "none"} {
      set delay [expr {$delay + $output_arrival - $input_arrival}]
    }
  }
  return [list $names $delay]
}

# Return how much later the capture clock reaches its register than the
# launch clock reaches its own, in ps, or "none" where either end is a
# port. For hold the capture clock's latest arrival counts against the
# launch clock's earliest, for setup the other way round.
proc register_clock_arrival {instance side} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin is_register_clock]} {
      return [get_property $pin arrival_${side}_rise]
    }
  }
  return none
}
proc path_skew {end pins side} {
  set launch none
  foreach pin $pins {
    if {![$pin is_top_level_port] && [get_property $pin is_register_clock]} {
      set launch [get_property $pin arrival_${side}_rise]
      break
    }
  }
  if {$launch eq "none" || [$end is_top_level_port]} {
    return none
  }
  set capture [register_clock_arrival [$end instance] [expr {$side eq "min" ? "max" : "min"}]]
  if {$capture eq "none"} {
    return none
  }
  return [format %.3f [expr {$capture - $launch}]]
}

# Print each group's worst path to each endpoint, hold then setup
foreach line [split $::env(MEASURE_GROUPS) \n] {
  if {[string trim $line] eq ""} continue
  lassign $line group from to
  set filters {}
  foreach {key selector} [list -from $from -to $to] {
    if {$selector eq ""} continue
    set objects [select $selector]
    puts "DATA selected $group $key [llength $objects]"
    if {![llength $objects]} {
      set filters {}
      break
    }
    lappend filters $key $objects
  }
  if {![llength $filters]} continue
  foreach {check side} {hold min setup max} {
    # Read the paths' pins first, since a later query clears the paths found
    set found {}
    set ends [find_timing_paths -path_delay $side {*}$filters -group_path_count 100000 -endpoint_path_count 1]
    puts "DATA ends $group $check [llength $ends]"
    foreach path_end $ends {
      set path [$path_end path]
      lappend found [expr {[$path_end slack] * 1e12}] [$path_end pin] [[$path start_path] pin] [$path pins]
    }
    foreach {slack end start pins} $found {
      lassign [path_hold_buffers $pins] buffers delay
      puts [format "DATA end %s %s %.3f %d %.3f %s %s %s %s" $group $check $slack [llength $buffers] $delay \
        [path_skew $end $pins $side] [get_full_name $end] [get_full_name $start] \
        [expr {[llength $buffers] ? [join $buffers ,] : "-"}]]
    }
  }
}
puts "DATA done"

# Stand-alone hand-off constraints

# Writes one mode's constraints for HANDOFF_CORNER (slow, typical or fast)
# with each at_mean_arrival resolved to numbers, so that the file needs
# neither the layout nor the sign-off tool's installation. The session
# reads the final layout and its parasitics at that corner alone, as the
# sign-off times each corner, and reads the constraints as the flow does.
# at_mean_arrival names the register whose clock arrival is nearest the
# mean. OpenSTA counts a delay with -reference_pin from that register's
# late clock arrival for -max and its early one for -min, so the written
# delays add those arrivals to inputs and take them off outputs. A bound
# with -ignore_clock_latency to such outputs leaves the arrival out, so its
# value loses the arrival that their delays now hold.

set corner $::env(HANDOFF_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set constraints $::env(HANDOFF_CONSTRAINTS)
set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# The kit's RVT libraries differ in a few arcs between corners (STA-1111)
suppress_message STA 1111

# Read the kit's views, the macro's and the blocks' at this corner only
define_corners $corner
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt $::env(ASAP7_USE_VT) {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $::env(FAKERAM_LIB)
if {[info exists ::env(BLOCK_LIBS)]} {
  foreach {block_corner lib} $::env(BLOCK_LIBS) {
    if {$block_corner eq $corner} {
      read_liberty $lib
    }
  }
}

# Read the final layout, its parasitics and the constraints with the tree built
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $constraints

# Report the slack that the written constraints must give again
set name [file rootname [file tail $::env(HANDOFF_SDC)]]
puts [format "%s: setup WNS %.1f ps, hold WNS %.1f ps on the final layout" $name \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Return a paragraph as comment lines of at most 76 characters
proc comment {text} {
  set lines {}
  set line "#"
  foreach word [regexp -all -inline {\S+} $text] {
    if {[string length "$line $word"] > 76 && $line ne "#"} {
      lappend lines $line
      set line "#"
    }
    append line " $word"
  }
  lappend lines $line
  return $lines
}

# Return a pin's rising arrival, early (min) or late (max), in ps
proc rising_arrival {pin side} {
  set time [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    error "[get_full_name $pin] has no $side arrival"
  }
  return $time
}

# Return {pin time} of each source pin of a clock, the time after its edge
proc source_arrivals {clock} {
  set found {}
  foreach pin [get_property [get_clocks $clock] sources] {
    lappend found [get_full_name $pin] [rising_arrival $pin max]
  }
  return $found
}

# Return 1 when a clock reaches any of its pins after its edge
proc has_source_latency {clock} {
  foreach {pin time} [source_arrivals $clock] {
    if {abs($time) > 0.01} {
      return 1
    }
  }
  return 0
}

# Return the ports among the objects of a command's words, evaluated as the constraints left them
proc ports_in {text} {
  set ports {}
  foreach word [uplevel #0 "list $text"] {
    foreach object $word {
      if {[string match *_p_Port $object]} {
        lappend ports [get_full_name $object]
      }
    }
  }
  return $ports
}

# Return a delay's words after its command with the mean arrival resolved
proc resolve_delay {command budget rest} {
  set pattern {(^|\s)-(max|min)\s+(\S+)(?=\s|$)}
  if {[regexp -all $pattern $rest] != 1} {
    error "not one of -max and -min in: $command $rest"
  }
  regexp -indices $pattern $rest whole -> side_range value_range
  set side [string range $rest {*}$side_range]
  set delay [string range $rest {*}$value_range]
  if {![string is double -strict $delay]} {
    error "no number after -$side in: $command $rest"
  }
  set arrival [dict get $budget $side]
  set value [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
  set words [list -clock [dict get $budget clock]]
  if {[dict get $budget included]} {
    lappend words -source_latency_included
  }
  lappend words -$side [format %.1f $value]
  set before [string trim [string range $rest 0 [expr {[lindex $side_range 0] - 2}]]]
  set after [string trim [string range $rest [expr {[lindex $value_range 1] + 1}] end]]
  return [join [concat $words [lsearch -all -inline -not -exact [list $before $after] ""]]]
}

# Return a command's words with the word after an option replaced, or the option added
proc replace_option {text option value} {
  if {![regexp -indices "(^|\\s)$option\\s+" $text match]} {
    return "$text $option $value"
  }
  set start [expr {[lindex $match 1] + 1}]
  set depth 0
  set end [string length $text]
  for {set i $start} {$i < [string length $text]} {incr i} {
    set char [string index $text $i]
    if {$char eq "\[" || $char eq "\{"} {
      incr depth
    } elseif {$char eq "\]" || $char eq "\}"} {
      incr depth -1
    } elseif {$depth == 0 && [string is space $char]} {
      set end $i
      break
    }
  }
  if {![info complete [string range $text $start [expr {$end - 1}]]]} {
    error "cannot find the word after $option in: $text"
  }
  return "[string range $text 0 [expr {$start - 1}]]$value[string range $text $end end]"
}

# Read the constraints, keeping the title apart
set file [open $constraints]
set lines [split [read -nonewline $file] "\n"]
close $file
set title [lindex $lines 0]
if {![regexp {^# \S} $title]} {
  error "$constraints does not begin with a title"
}

# Join the lines of each command, as {line text}, the title left out
set commands {}
for {set index 1} {$index < [llength $lines]} {incr index} {
  set first $index
  set text [lindex $lines $index]
  while {![info complete "$text\n"] || [regexp {\\$} $text]} {
    incr index
    if {$index >= [llength $lines]} {
      error "$constraints ends inside the command on line [expr {$first + 1}]"
    }
    append text "\n" [lindex $lines $index]
  }
  lappend commands [list [expr {$first + 1}] $text]
}

# Start with the title, where the file came from and each clock's arrival at its pins
set output [list "$title, $corner corner" ""]
lappend output {*}[comment "Written by flow/common/handoff_sdc.tcl from $constraints
  on the final layout with its parasitics at the $corner corner. Change the constraints
  rather than this file. Port delays that the constraints count from the mean clock
  arrival at the registers carry that arrival here as numbers."]
set parts {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  foreach {pin time} [source_arrivals $clock] {
    lappend parts [format "%s at %s %.1f ps" $clock $pin $time]
  }
}
lappend output "" {*}[comment "The clocks reach the pins after their edges as the
  constraints set them: [join $parts {, }]."]

# Find the outputs whose delays count from a mean arrival, and the words
# that name them
set arrival_clocks {}
set budget_outputs {}
set output_words {}
foreach command $commands {
  set line [lindex $command 1]
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]\s*$} $line -> variable clock]} {
    dict set arrival_clocks $variable $clock
  }
  if {[regexp {^\s*set_output_delay\s+\{\*\}\$(\w+)\s+(.*)$} $line -> variable rest]} {
    set objects [string trim [regsub -all {(^|\s)-add_delay(?=\s|$)} [regsub {(^|\s)-(max|min)\s+\S+} $rest " "] " "]]
    if {[string index $objects 0] eq "-" || ![info complete $objects] || [llength [ports_in $objects]] == 0} {
      error "no outputs alone after the delay in $constraints: $line"
    }
    # An output whose -max and -min count from two mean arrivals is marked,
    # so that a bound to it stops the resolution
    foreach port [ports_in $objects] {
      if {[dict exists $budget_outputs $port] && [dict get $budget_outputs $port] ne $variable} {
        dict set budget_outputs $port ""
      } else {
        dict set budget_outputs $port $variable
      }
    }
    if {![dict exists $output_words $variable] || $objects ni [dict get $output_words $variable]} {
      dict lappend output_words $variable $objects
    }
  }
}

# Copy the rest, resolving each mean arrival and the delays that use it
set budgets {}
set sourced 0
set propagated 0
set resolved 0
set bounds 0
for {set index 0} {$index < [llength $commands]} {incr index} {
  lassign [lindex $commands $index] number line

  # Drop the line that sources the sign-off tool's procedures
  if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
    incr sourced
    continue
  }

  # Propagate the clocks without the flow's flag
  if {[regexp {^\s*if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{} $line]} {
    if {![regexp {^\s*if \{[^\n]*\} \{\n\s*set_propagated_clock \[all_clocks\]\n\s*\}$} $line]} {
      error "unexpected lines under the tree's flag in $constraints, line $number"
    }
    lappend output {set_propagated_clock [all_clocks]}
    incr propagated
    continue
  }

  # Resolve a mean arrival to the register that it names
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]\s*$} $line -> variable clock]} {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
      error "at_mean_arrival $clock gave '$words', not a register"
    }
    set pin [lindex $words 3]
    set early [rising_arrival $pin min]
    set late [rising_arrival $pin max]
    set included [has_source_latency $clock]
    dict set budgets $variable [dict create clock [lindex $words 1] min $early max $late included $included]
    set text [format "%s reaches %s, the register nearest its mean arrival, %.1f ps
      early and %.1f ps late after its edge at this corner. The delays on %s below add
      the late arrival to an input's -max and the early one to its -min, and take them
      off an output's." $clock [get_full_name $pin] $early $late $clock]
    if {$included} {
      append text " The arrivals include the clock's source latency, which the delays mark."
    }
    lappend output {*}[comment $text]
    continue
  }

  # Replace a delay that counts from a mean arrival
  if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$} $line -> indent command variable rest]} {
    if {![dict exists $budgets $variable]} {
      error "\$$variable is no mean arrival in $constraints, line $number"
    }
    lappend output "$indent$command [resolve_delay $command [dict get $budgets $variable] $rest]"
    incr resolved
    continue
  }

  # Take the arrival off a bound that ignores clock latency at such
  # outputs. Counted from the register, OpenSTA leaves the arrival out of
  # the bound, and the resolved delays now hold it. A bound to a clock or
  # to every end gets a bound to those outputs after it, which OpenSTA
  # prefers, since it names ports.
  if {[regexp {^(\s*)(set_max_delay|set_min_delay)\s+(\S+)\s+(.*)$} $line -> indent command bound rest]
      && [regexp {(^|\s)-ignore_clock_latency(\s|$)} $rest]} {
    if {[regexp {(^|\s)-(rise_to|fall_to)(\s|$)} $rest] || ![string is double -strict $bound]} {
      error "a bound that the resolution cannot read in $constraints, line $number: $line"
    }
    set words [uplevel #0 "list $rest"]
    set at [lsearch -exact $words -to]
    set ends [expr {$at >= 0 ? [lindex $words [expr {$at + 1}]] : {}}]
    set variables {}
    set clocks {}
    set others 0
    foreach end $ends {
      if {[string match *_p_Port $end] && [dict exists $budget_outputs [get_full_name $end]]} {
        if {[dict get $budget_outputs [get_full_name $end]] eq ""} {
          error "a bound to an output whose delays count from two mean arrivals in $constraints, line $number"
        }
        dict set variables [dict get $budget_outputs [get_full_name $end]] 1
      } elseif {[string match *_p_Clock $end]} {
        lappend clocks [get_name $end]
      } else {
        incr others
      }
    }
    set side [expr {$command eq "set_max_delay" ? "max" : "min"}]
    set kind [expr {$side eq "max" ? "late" : "early"}]

    # Change a bound to such outputs alone
    if {[dict size $variables]} {
      set variable [lindex [dict keys $variables] 0]
      if {[dict size $variables] > 1 || $others || [llength $clocks]} {
        error "a bound mixes outputs that count from a mean arrival with other ends in $constraints, line $number"
      }
      if {![dict exists $budgets $variable]} {
        error "a bound to outputs that count from \$$variable comes before it in $constraints, line $number"
      }
      set arrival [dict get $budgets $variable $side]
      lappend output {*}[comment [format "The bound below is %s ps less the %s
        arrival of %.1f ps that the outputs' delays above now hold." $bound $kind $arrival]]
      lappend output "$indent$command [format %.1f [expr {$bound - $arrival}]] $rest"
      incr bounds
      continue
    }

    # Follow a bound to clocks or to every end with one to the outputs of each such clock
    lappend output $line
    foreach variable [dict keys $output_words] {
      set clock [dict get $arrival_clocks $variable]
      if {$at >= 0 && $clock ni $clocks} {
        continue
      }
      if {![dict exists $budgets $variable]} {
        error "a bound that reaches outputs counting from \$$variable comes before it in $constraints, line $number"
      }
      set arrival [dict get $budgets $variable $side]
      set outputs "\[concat [join [dict get $output_words $variable]]\]"
      set text [format "At the outputs whose delays count from %s, the bound is %s ps less
        the %s arrival of %.1f ps that their delays now hold." $clock $bound $kind $arrival]
      lappend output {*}[comment $text]
      lappend output "$indent$command [format %.1f [expr {$bound - $arrival}]] [replace_option $rest -to $outputs]"
      incr bounds
    }
    continue
  }

  # Refuse any other use of those procedures or of a resolved arrival
  if {![regexp {^\s*#} $line]} {
    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::|/opt/signoff} $line]} {
      error "unresolved use of the mean arrival in $constraints, line $number: $line"
    }
    foreach variable [dict keys $budgets] {
      if {[regexp "\\\$$variable\\M" $line]} {
        error "\$$variable used outside a port delay in $constraints, line $number: $line"
      }
    }
  }
  lappend output $line
}

# Refuse constraints that the reading above did not recognize
if {[dict size $budgets] && !$sourced} {
  error "$constraints resolves mean arrivals without sourcing the sign-off tool's procedures"
}
if {$propagated != 1} {
  error "$constraints propagates its clocks $propagated times under the tree's flag, not once"
}

# Write the stand-alone constraints
set file [open $::env(HANDOFF_SDC) w]
puts $file [join $output "\n"]
close $file
puts "$name: resolved [dict size $budgets] mean arrivals in $resolved port delays and $bounds bounds into $::env(HANDOFF_SDC)"

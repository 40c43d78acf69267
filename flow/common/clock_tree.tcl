# Clock tree procedures

# Return the clock's rising arrival at a pin on one corner, in ps, midway
# between its early and late arrival (each derated by the SDC)
proc clock_arrival {pin clock corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner \\S+ $clock \\^ \\(clock prop" [$path tag]]} {
        lappend times [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# Return the registers' clock pins of a clock, macros left out
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [get_pins -quiet [all_registers -edge_triggered -clock_pins -clock $clock]] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![[$inst getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Return {mean min max count} of a list of numbers
proc spread {values} {
  set count [llength $values]
  if {!$count} {
    return {0 0 0 0}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $count]
}

# Detach the clock pins of a macro master and return {instance net} pairs.
# The tree builder would give the macros a tree of their own, clocked well
# apart from their registers.
proc detach_macro_clocks {master pin} {
  set block [ord::get_db_block]
  set detached {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/$pin is not connected"
    }
    lappend detached [$inst getName] [$net getName]
    $iterm disconnect
  }
  puts "Detached [expr {[llength $detached] / 2}] $master clock pins"
  return $detached
}

# Return the timer's pin of an instance terminal
proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Return the clock pins of the registers that drive a macro's data inputs
proc macro_source_clock_pins {inst clock_pin} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" \
        && [[$iterm getMTerm] getName] ne $clock_pin} {
      lappend inputs [sta_pin $iterm]
    }
  }
  set clock_pins {}
  foreach pin [get_pins -quiet [get_fanin -to $inputs -startpoints_only -flat]] {
    if {[get_property $pin is_clock]} {
      lappend clock_pins $pin
    }
  }
  return $clock_pins
}

# Return the nets of a clock's tree ahead of any clock gate: the port's net
# and those behind buffers and inverter pairs only
proc ungated_clock_nets {port} {
  set block [ord::get_db_block]
  set start [[$block findBTerm $port] getNet]
  set found [list $start]
  set queue [list $start]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && $output ni $found} {
        lappend found $output
        lappend queue $output
      }
    }
  }
  return $found
}

# Give each detached macro clock pin a buffer of its own beside the pin,
# fed from the ungated tree net whose arrival at CORNER brings the pin
# nearest to EARLY ps before the mean arrival at the registers that feed
# the macro. The nearest few candidates by estimate are timed. A pin that
# still comes more than PAD_LIMIT ps too early gets pad buffers in front of
# its own buffer. The buffers and their nets are named PREFIX_buffer_N and
# PREFIX_N, numbered in the order of the detached pins.
proc attach_macro_clocks {detached pin port clock corner buffer early max_distance prefix pad_buffer pad_limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer]
  set pad_master [[ord::get_db] findMaster $pad_buffer]

  # Time the ungated tree nets at their drivers
  sta::worst_slack_cmd max
  set taps {}
  foreach net [ungated_clock_nets $port] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set arrival [clock_arrival [sta_pin $driver] $clock $corner]
    lassign [[$driver getInst] getLocation] x y
    lappend taps [list $net $arrival $x $y]
  }
  puts "Found [llength $taps] ungated $clock tree nets"

  set index 0
  foreach {name original} $detached {
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    lassign [$iterm getAvgXY] - px py

    # Aim at the mean arrival of the registers that feed the macro
    set arrivals {}
    foreach clock_pin [macro_source_clock_pins $inst $pin] {
      set time [clock_arrival $clock_pin $clock $corner]
      if {$time ne ""} {
        lappend arrivals $time
      }
    }
    lassign [spread $arrivals] mean
    set target [expr {$mean - $early}]

    # Place the buffer just outside the macro's edge at the pin
    set box [$inst getBBox]
    set outward [expr {$px - [$box xMin] < [$box xMax] - $px ? -1 : 1}]
    set bx [expr {$px + $outward * 3 * $dbu - ($outward < 0 ? [$master getWidth] : 0)}]
    set by [expr {$py - [$master getHeight] / 2}]
    set branch [odb::dbInst_create $block $master ${prefix}_buffer_$index]
    $branch setLocation [expr {int($bx)}] [expr {int($by)}]
    $branch setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${prefix}_$index]
    $net setSigType CLOCK
    [$branch findITerm Y] connect $net
    $iterm connect $net
    set input [$branch findITerm A]

    # Time the buffer's delay on the first tap, then rank the rest by it
    set ranked {}
    foreach tap $taps {
      lassign $tap tap_net arrival x y
      set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
      if {$distance <= $max_distance} {
        lappend ranked [list $tap_net $arrival $distance]
      }
    }
    if {![llength $ranked]} {
      error "No ungated $clock tree net within $max_distance um of $name"
    }
    set nearest [lindex [lsort -real -index 2 $ranked] 0]
    $input connect [lindex $nearest 0]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set offset [expr {[clock_arrival [sta_pin $iterm] $clock $corner] - [lindex $nearest 1]}]
    $input disconnect
    set ranked [lsort -real -index 0 [lmap entry $ranked {
      list [expr {abs([lindex $entry 1] + $offset - $target)}] {*}$entry
    }]]

    # Time the best few and keep the nearest to the target
    set best ""
    foreach candidate [lrange $ranked 0 5] {
      lassign $candidate - tap_net arrival distance
      $input connect $tap_net
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set time [clock_arrival [sta_pin $iterm] $clock $corner]
      set miss [expr {abs($time - $target)}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $tap_net $time $distance]
      }
      $input disconnect
    }
    lassign $best miss tap_net time distance
    $input connect $tap_net

    # Pad a pin that no tap brings late enough
    set pads 0
    while {$target - $time > $pad_limit && $pads < 4} {
      set pad [odb::dbInst_create $block $pad_master ${prefix}_pad_${index}_$pads]
      $pad setLocation [expr {int($bx)}] [expr {int($by + ($pads + 1) * [$pad_master getHeight])}]
      $pad setPlacementStatus PLACED
      set pad_net [odb::dbNet_create $block ${prefix}_pad_${index}_$pads]
      $pad_net setSigType CLOCK
      $input disconnect
      [$pad findITerm Y] connect $pad_net
      $input connect $pad_net
      [$pad findITerm A] connect $tap_net
      set input [$pad findITerm A]
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set time [clock_arrival [sta_pin $iterm] $clock $corner]
      incr pads
    }
    puts [format "Hung %s/%s on %s, %.1f um away, %d pads: %.1f ps at the %s corner, %.1f ps before the mean %.1f ps of its %d registers" \
      $name $pin [$tap_net getName] $distance $pads $time $corner [expr {$mean - $time}] $mean [llength $arrivals]]
    incr index
  }
  estimate_parasitics -placement
}

# Return the registers' clock pins of a clock grouped by their leaf net,
# as {net {{pin arrival} ...}} at one corner
proc leaf_groups {clock corner} {
  sta::worst_slack_cmd max
  set groups [dict create]
  foreach pin [register_clock_pins $clock] {
    set time [clock_arrival $pin $clock $corner]
    if {$time eq ""} continue
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] [list $pin $time]
  }
  return $groups
}

# Delay the early leaves of a clock. Each leaf net whose registers' mean
# arrival at CORNER lies more than TOLERANCE ps before the latest leaf's
# gets a buffer in front of its registers, placed at their centre, in
# rounds until none is early or ROUNDS have run. A buffer in front of the
# leaf's driver would delay every leaf below a clock gate twice.
proc pad_leaves {clock corner tolerance buffer rounds} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set pads 0
  set target ""
  for {set round 0} {$round < $rounds} {incr round} {
    set groups [leaf_groups $clock $corner]
    set means [dict create]
    dict for {net entries} $groups {
      set times [lmap entry $entries {lindex $entry 1}]
      dict set means $net [lindex [spread $times] 0]
    }
    if {$target eq ""} {
      set target [tcl::mathfunc::max {*}[dict values $means]]
    }

    # Pad each early leaf at its registers' centre
    set padded 0
    dict for {net mean} $means {
      if {$target - $mean <= $tolerance} continue
      set pins [lmap entry [dict get $groups $net] {lindex $entry 0}]
      set xs {}
      set ys {}
      foreach pin $pins {
        lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      set x [expr {[lindex [spread $xs] 0] / $units}]
      set y [expr {[lindex [spread $ys] 0] / $units}]
      insert_buffer -buffer_cell $buffer -load_pins $pins -location [list $x $y] \
        -buffer_name ${clock}_leaf_pad -net_name ${clock}_leaf_pad
      incr pads
      incr padded
    }
    puts [format "Leaf round %d: target %.1f ps at the %s corner, padded %d leaf nets" \
      $round $target $corner $padded]
    estimate_parasitics -placement
    if {!$padded} break
  }
  puts "Padded the $clock leaves with $pads buffers"
  return $pads
}

# Write each clock's insertion and skew at each corner, over the
# registers, over those on port paths, and at the macros' clock pins.
# Paths from the inputs in skip_ports (held by case analysis at sign-off)
# are left out.
proc report_clock_trees {stage report_file corners skip_ports} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set lines {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [register_clock_pins $clock]

    # Find the registers on port paths, through the arcs that case analysis leaves
    set port_cells {}
    set inputs {}
    foreach port [all_inputs -no_clocks] {
      if {[get_full_name $port] ni $skip_ports} {
        lappend inputs $port
      }
    }
    foreach cell [get_fanout -from $inputs -endpoints_only -flat -only_cells \
        -trace_arcs enabled] {
      dict set port_cells [get_full_name $cell] 1
    }
    foreach cell [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells \
        -trace_arcs enabled] {
      dict set port_cells [get_full_name $cell] 1
    }
    foreach corner $corners {
      set all {}
      set port {}
      foreach pin $pins {
        set time [clock_arrival $pin $name $corner]
        if {$time eq ""} continue
        lappend all $time
        if {[dict exists $port_cells [get_full_name [$pin instance]]]} {
          lappend port $time
        }
      }
      lassign [spread $all] mean least most count
      lassign [spread $port] port_mean port_least port_most port_count
      lappend lines [format "%s: %s %s corner, insertion mean %.1f ps (%.1f to %.1f), skew %.1f ps over %d registers" \
        $stage $name $corner $mean $least $most [expr {$most - $least}] $count]
      lappend lines [format "%s: %s %s corner, port registers %.1f to %.1f ps from the mean over %d registers" \
        $stage $name $corner [expr {$port_least - $mean}] [expr {$port_most - $mean}] $port_count]

      # Print the macros' clock pins against the mean
      foreach pin [get_pins -quiet [all_registers -edge_triggered -clock_pins -clock $clock]] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![[$inst getMaster] isBlock]} continue
        set time [clock_arrival $pin $name $corner]
        lappend lines [format "%s: %s %s corner, macro %s at %.1f ps, %.1f ps from the mean" \
          $stage $name $corner [get_full_name $pin] $time [expr {$time - $mean}]]
      }
    }
  }
  set out [open $report_file w]
  foreach line $lines {
    puts $line
    puts $out $line
  }
  close $out
}

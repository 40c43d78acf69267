# Routed-database ECO procedures

# Return a dict of every instance's name and master, to find what an
# edit added or resized
proc instance_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Lock the placed cells that were there before the edit, unresized, so
# that legalization moves only new and resized ones
proc lock_cells {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# Place the cells that lock_cells locked again
proc unlock_cells {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Destroy the wires of every net on an added or resized instance, so that
# the router routes them anew, and return their count
proc unroute_changed_nets {before} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $nets]
}

# Return the asynchronous set and reset pins of registers whose removal
# slack at any corner is under the margin (ps), grouped by net
proc removal_misses {margin} {
  set misses [dict create]
  foreach pin [get_pins -quiet -of_objects [all_registers -cells] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni {RESETN SETN}} continue
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF" || $slack >= $margin} continue
    dict lappend misses [get_full_name [get_nets -of_objects $pin]] $pin
  }
  return $misses
}

# Delay the asynchronous pins that miss their removal margin by buffers
# ahead of them, a round at a time. The buffers' names begin with prefix.
proc repair_removal {buffer margin rounds {prefix removal}} {
  for {set round 0} {$round < $rounds} {incr round} {
    set misses [removal_misses $margin]
    if {![dict size $misses]} {
      puts "Removal slack meets $margin ps after $round rounds"
      return
    }
    set index 0
    dict for {net pins} $misses {
      insert_buffer -buffer_cell $buffer -load_pins $pins \
        -buffer_name ${prefix}_delay_${round}_$index -net_name ${prefix}_delayed_${round}_$index
      incr index
    }
    puts "Round $round: delayed [llength [concat {*}[dict values $misses]]] pins on $index nets"
  }
  if {[dict size [removal_misses $margin]]} {
    error "Removal slack still misses $margin ps after $rounds rounds"
  }
}

# Delay the inputs whose hold slack at any corner is under the margin (ps)
# by a buffer behind the port's own buffer, a round at a time. Port paths
# count from a reference register that a session with one corner picks
# apart from one with several, so their hold needs a margin of its own.
# An input whose setup slack is under setup_margin (ps) is left alone. The
# buffers' names begin with prefix.
proc repair_port_hold {buffer margin rounds {setup_margin -inf} {prefix port}} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set index 0
    set short_of_setup {}
    foreach port [all_inputs] {
      set name [get_full_name $port]
      if {$name in $clock_ports} continue
      set slack [get_property $port slack_min]
      if {$slack eq "" || $slack eq "INF" || $slack >= $margin} continue
      set setup [get_property $port slack_max]
      if {$setup ne "" && $setup ne "INF" && $setup < $setup_margin} {
        lappend short_of_setup $name
        continue
      }

      # Find the net behind the port's buffer
      set loads [[[$block findBTerm $name] getNet] getITerms]
      if {[llength $loads] != 1} {
        error "Input $name has [llength $loads] loads, not its one buffer"
      }
      set net [[[lindex $loads 0] getInst] findITerm Y]
      insert_buffer -net [[$net getNet] getName] -buffer_cell $buffer \
        -buffer_name ${prefix}_hold_${round}_$index -net_name ${prefix}_held_${round}_$index
      incr index
    }
    if {!$index && [llength $short_of_setup]} {
      error "Input hold slack misses $margin ps after $round rounds at inputs with under $setup_margin ps of setup slack: $short_of_setup"
    }
    if {!$index} {
      puts "Input hold slack meets $margin ps after $round rounds"
      return
    }
    puts "Round $round: delayed $index inputs"
  }
  error "Input hold slack still misses $margin ps after $rounds rounds"
}

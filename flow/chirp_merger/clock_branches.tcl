# Chirp merger clock branches

# The clk_core trunk's branches, as flow/chirp_merger/cts.tcl builds them:
# each partition's, named after its instance, and the local banks and
# logic, each from its head buffer clk_core_BRANCH_0_buffer. Needs
# flow/common/clock_tree.tcl.

# Return the trunk's branches and their heads, as cts.tcl names them
proc clock_branch_heads {} {
  set heads {}
  foreach branch {u_lane0 u_lane1 u_lane2 u_lane3 banks logic} {
    lappend heads $branch clk_core_${branch}_0_buffer
  }
  return $heads
}

# Return the partition's own clk_core insertion at one corner as {least
# most} in ps, as its Liberty view gives it
proc lane_insertion {lib_file} {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  set start [string first {pin("clk_core")} $text]
  if {$start < 0} {
    error "$lib_file has no pin clk_core"
  }
  set end [string first {pin(} $text [expr {$start + 1}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set times {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\(\w+\) \{\s*values\("([-0-9.]+)"\)}]
    if {![regexp $pattern $body -> value]} {
      error "$lib_file gives clk_core no $kind"
    }
    lappend times $value
  }
  return $times
}

# Return the registers' clock pins of each local branch, following the
# tree down from the branch's head through buffers and clock gates
proc branch_registers {} {
  global heads
  set block [ord::get_db_block]
  set members {}
  foreach {branch head} $heads {
    if {[string match u_lane* $branch]} continue
    set queue [list [[[$block findInst $head] findITerm Y] getNet]]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          lappend queue [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master]} {
          lappend queue [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^(SDF|DFF|DLL)} $master]} {
          dict lappend members $branch [sta_pin $iterm]
        }
      }
    }
  }
  return $members
}

# Return each branch's arrival at one corner as {mean least most} in ps: a
# partition's pin plus its own insertion, or over a local branch's registers
proc branch_arrivals {corner} {
  global heads members lane_own
  sta::worst_slack_cmd max
  set arrivals {}
  foreach {branch head} $heads {
    if {[string match u_lane* $branch]} {
      set pin_time [clock_arrival [sta::find_pin $branch/clk_core] clk_core $corner]
      lassign [dict get $lane_own $corner] least most
      dict set arrivals $branch [list [expr {$pin_time + ($least + $most) / 2.0}] \
        [expr {$pin_time + $least}] [expr {$pin_time + $most}]]
    } else {
      set times [lmap pin [dict get $members $branch] {clock_arrival $pin clk_core $corner}]
      dict set arrivals $branch [lrange [spread $times] 0 2]
    }
  }
  return $arrivals
}

# Write each branch's arrival at both corners, and the insertion and skew
# over all of them, partitions' registers counted by their own insertion
proc report_branches {stage report_file} {
  set out [open $report_file w]
  foreach corner {slow fast} {
    set arrivals [branch_arrivals $corner]
    dict for {branch times} $arrivals {
      set line [format "%s: clk_core %s corner, branch %-7s mean %.1f ps (%.1f to %.1f)" \
        $stage $corner $branch {*}$times]
      puts $line
      puts $out $line
    }
    set least [tcl::mathfunc::min {*}[lmap times [dict values $arrivals] {lindex $times 1}]]
    set most [tcl::mathfunc::max {*}[lmap times [dict values $arrivals] {lindex $times 2}]]
    set line [format "%s: clk_core %s corner, across the hierarchy insertion %.1f ps at most, skew %.1f ps" \
      $stage $corner $most [expr {$most - $least}]]
    puts $line
    puts $out $line
  }
  close $out
}
# Read the partition's own insertion at each corner and find the local
# branches' registers, for branch_arrivals
proc read_clock_branches {branch_heads} {
  global heads members lane_own
  set heads $branch_heads
  set lane_own {}
  foreach corner {slow fast} {
    set lib $::env(LEVEL_BUILD)/lane/chirp_lane_$corner.lib
    dict set lane_own $corner [lane_insertion $lib]
    puts [format "Partition's own clk_core insertion at the %s corner: %.1f to %.1f ps, from %s" \
      $corner {*}[dict get $lane_own $corner] $lib]
  }
  set members [branch_registers]
  dict for {branch pins} $members {
    puts "clk_core branch $branch clocks [llength $pins] registers"
  }
}

# Write each clock's insertion and skew at each corner, as report_clock_trees
# in flow/common/clock_tree.tcl does. A partition is a register of both
# clk_core and its rx_clk, and the timer lists both of its clock pins under
# each clock, so a block's pin that its clock does not reach is left out here.
proc report_top_clock_trees {stage report_file corners skip_ports} {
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
    foreach cell [get_fanout -from $inputs -endpoints_only -flat -only_cells -trace_arcs enabled] {
      dict set port_cells [get_full_name $cell] 1
    }
    foreach cell [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells -trace_arcs enabled] {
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

      # Print the macros' clock pins that the clock reaches against the mean
      foreach pin [get_pins -quiet [all_registers -edge_triggered -clock_pins -clock $clock]] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![[$inst getMaster] isBlock]} continue
        set time [clock_arrival $pin $name $corner]
        if {$time eq ""} continue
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

# Return how long after its rx_clk a partition's clk_core pin takes the
# clock at one corner, in ps
proc lane_offset {branch corner} {
  sta::worst_slack_cmd max
  set link rx_clk[string index $branch end]
  set core_time [clock_arrival [sta::find_pin $branch/clk_core] clk_core $corner]
  set link_time [clock_arrival [sta::find_pin $branch/rx_clk] $link $corner]
  return [expr {$core_time - $link_time}]
}

# Pad the earlier branches at their heads, one buffer at a time, until
# each lies within the tolerance of the latest at one corner, and return
# the number of buffers added. The target stays the latest branch's
# arrival before padding, since each pad (about 10 ps) can overshoot it a
# little. A partition's branch stops short of the target once its
# lane_offset passes OFFSET_LIMIT (ps). ESTIMATE is run after each round:
# the command that estimates the parasitics, or nothing where they were
# read from a file.
proc pad_branches {corner tolerance buffer estimate offset_limit} {
  global heads
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set pads 0
  set arrivals [branch_arrivals $corner]
  set target [tcl::mathfunc::max {*}[lmap times [dict values $arrivals] {lindex $times 0}]]
  for {set round 0} {$round < 60} {incr round} {
    set padded 0
    foreach {branch head} $heads {
      if {[string match u_lane* $branch] && [lane_offset $branch $corner] > $offset_limit} {
        continue
      }
      if {$target - [lindex [dict get $arrivals $branch] 0] > $tolerance} {
        lassign [[$block findInst $head] getLocation] x y
        insert_buffer -buffer_cell $buffer -load_pins [get_pins $head/A] \
          -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
          -buffer_name clk_core_${branch}_pad_buffer -net_name clk_core_${branch}_pad
        incr pads
        incr padded
      }
    }
    if {!$padded} break
    uplevel #0 $estimate
    set arrivals [branch_arrivals $corner]
  }
  puts "Padded the branches with $pads buffers at the $corner corner"
  foreach {branch head} $heads {
    if {[string match u_lane* $branch]} {
      puts [format "clk_core reaches %s %.1f ps after its rx_clk at the %s corner" $branch [lane_offset $branch $corner] $corner]
    }
  }
  return $pads
}

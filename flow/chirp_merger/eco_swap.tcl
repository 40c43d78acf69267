# Chirp merger threshold-voltage ECO

# Mends the last misses of the routed layout by swapping cells to another
# threshold voltage of the same footprint, so that no cell moves and no
# wire changes: SLVT to speed a clock branch or a setup path, RVT to slow
# a hold path. Each swap is kept only where the other check still holds.

set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/chirp_merger/top_stage.tcl
source $::env(PROJECT_ROOT)/flow/common/report.tcl
source $::env(PROJECT_ROOT)/flow/common/clock_tree.tcl
set report_dir $::env(LEVEL_BUILD)/reports

# Read the routed layout's parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $::env(LEVEL_BUILD)/7_4_slew.spef
}
report_stage 7_5_swap_before $report_dir

# Return a cell's twin at another threshold voltage, or "" if the kit has none
proc vt_twin {cell flavor} {
  set master [get_property $cell ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem current] || $current eq $flavor} {
    return ""
  }
  set twin [get_lib_cells -quiet */$stem$flavor]
  if {$twin eq ""} {
    return ""
  }
  return $stem$flavor
}

# Return the worst slack over both corners at a cell's output pins: max or min
proc output_slack {cell side} {
  set worst inf
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_$side]
    if {$slack ne "" && $slack ne "INF"} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# Swap a cell to a flavor and keep it only if the guarded check keeps its
# margin at the cell's outputs: cell, flavor, max or min, margin (ps)
set swaps 0
proc try_swap {cell flavor side margin} {
  set twin [vt_twin $cell $flavor]
  if {$twin eq ""} {
    return 0
  }
  set before [get_property $cell ref_name]
  replace_cell $cell $twin
  if {[output_slack $cell $side] < $margin} {
    replace_cell $cell $before
    return 0
  }
  incr ::swaps
  puts "7_5_swap: [get_full_name $cell] $before to $twin"
  return 1
}

# Return the cells along the worst path to each endpoint under a slack:
# corner, max or min, slack (ps). Clock cells count only with clock 1.
proc path_cells {corner side slack clock} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $slack -sort_by_slack] {
    set points [get_property $path_end points]
    if {$clock} {
      set points [concat [get_property [get_property $path_end capture_clock_path] points] $points]
    }
    foreach point $points {
      # Skip the ports, which name no cell. The timer stops on signal 11
      # reading is_hierarchical of a port, such as scan_out[92] at the end
      # of a slew buffer's path.
      set pin [get_property $point pin]
      if {[string first / [get_full_name $pin]] < 0} continue
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      if {!$clock && [get_property $pin is_clock]} continue
      dict set cells [get_full_name $cell] $cell
    }
  }
  return [dict values $cells]
}

# Speed the cube RAMs whose clock pins arrive late. The tree hangs each RAM
# on a BUFx12 of its own behind the bank field's leaves, and RAMs 4 to 7,
# with the longest wires, arrive up to 55 ps after the registers' mean at
# SS, which sets the block's insertion and takes their inputs' hold at FF.
set ram_clock_late 25.0
set times [lmap pin [register_clock_pins clk_core] {clock_arrival $pin clk_core slow}]
set mean [lindex [spread $times] 0]
proc driver_of {pin} {
  return [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
}
set late_buffers {}
foreach ram [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] {get_full_name $cell}]] {
  set pin [get_pins $ram/clk]
  set late [expr {[clock_arrival $pin clk_core slow] - $mean}]
  if {$late <= $ram_clock_late} continue
  puts [format "7_5_swap: %s clock %.1f ps after the registers' mean" $ram $late]
  dict set late_buffers [get_full_name [driver_of $pin]] [driver_of $pin]
}

# Return the worst setup and hold over both corners, timed afresh
proc worst_slacks {} {
  sta::delays_invalid
  set setup inf
  set hold inf
  foreach corner {slow fast} {
    set setup [expr {min($setup, [sta::worst_slack -corner $corner -max])}]
    set hold [expr {min($hold, [sta::worst_slack -corner $corner -min])}]
  }
  return [list $setup $hold]
}

# Swap each late RAM's buffer. A swap on the clock moves the arrival at
# the RAM alone, which only eases the RAM's hold.
foreach buffer [dict values $late_buffers] {
  try_swap $buffer SL max -inf
}

# Swap the leaf buffer ahead of late RAMs' buffers where it drives only
# those and leaf pads of registers, and keep it only where the block's
# worst setup and hold do not fall under where they stood, or under
# their margins. That swap takes the pads' registers earlier too.
set leaf_setup_margin 40.0
set leaf_hold_margin 5.0
set leaves {}
dict for {name buffer} $late_buffers {
  set leaf [driver_of [get_pins -of_objects $buffer -filter "direction == input"]]
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $leaf -filter "direction == output"]] -filter "direction == input"]
  set only_late 1
  foreach load $loads {
    set load_name [get_full_name [get_cells -of_objects $load]]
    if {![dict exists $late_buffers $load_name] && ![string match clk_core_leaf_pad* $load_name]} {
      set only_late 0
    }
  }
  if {$only_late} {
    dict set leaves [get_full_name $leaf] $leaf
  }
}
foreach name [lsort [dict keys $leaves]] {
  set leaf [dict get $leaves $name]
  lassign [worst_slacks] setup hold
  set twin [vt_twin $leaf SL]
  if {$twin eq ""} continue
  set before [get_property $leaf ref_name]
  replace_cell $leaf $twin
  lassign [worst_slacks] new_setup new_hold
  if {$new_setup < min($setup, $leaf_setup_margin) || $new_hold < min($hold, $leaf_hold_margin)} {
    replace_cell $leaf $before
    puts [format "7_5_swap: %s kept at %s, setup %.1f and hold %.1f ps with the swap" $name $before $new_setup $new_hold]
    continue
  }
  incr swaps
  puts "7_5_swap: $name $before to $twin"
}

# Slow the worst hold paths, leaving each cell's setup its margin
set hold_margin 5.0
set setup_margin 40.0
foreach cell [path_cells fast min $hold_margin 0] {
  if {[output_slack $cell min] >= $hold_margin} continue
  try_swap $cell R max $setup_margin
}

# Slow the top's part of each scan output behind a link-domain chain end
# of a partition to RVT. A partition's view gives each output one, late,
# clock-to-output, and flat timing of the layout of b9598c1 put the chain
# end at u_lane0's scan_out[18] about 90 ps earlier at FF, which missed
# shift hold at scan_out[18] by 8.7 ps where this stage read 45 ps of
# slack. The output keeps its setup margin under its one-period bound.
set scan_setup_margin 100.0
set link_outputs {}
foreach path_end [find_timing_paths -path_delay max -from [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}] \
    -to [get_ports {scan_out[*]}] -group_path_count 1000 -endpoint_path_count 1] {
  set cells {}
  set inside 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[string match u_lane*/scan_out* $name]} {
      set inside 1
      continue
    }
    if {!$inside || [string first / $name] < 0 || [get_property $pin direction] ne "output"} continue
    lappend cells $name
  }
  dict set link_outputs [get_full_name [$path_end pin]] $cells
}
dict for {port pins} $link_outputs {
  foreach pin $pins {
    try_swap [get_cells -of_objects [get_pins $pin]] R max $scan_setup_margin
  }
}
puts "7_5_swap: [dict size $link_outputs] scan outputs behind link-domain chain ends"

# Speed the worst setup paths. Inputs keep 40 ps of setup slack, since
# sign-off counts their input delay from a reference register that this
# session, with two corners, places 31 ps earlier.
set port_setup_margin 40.0
set swap_hold_margin 8.0
foreach cell [path_cells slow max $port_setup_margin 0] {
  try_swap $cell SL min $swap_hold_margin
}

# Speed the drivers of slew and capacitance misses
tee -quiet -variable electrical {report_check_types -max_slew -max_capacitance -violators}
foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $electrical] {
  set cell [get_cells -of_objects [get_pins $name]]
  try_swap $cell SL min $swap_hold_margin
}

# Report and save. The timer's worst-slack tally goes stale over swaps and
# their reverts (it read -730 ps at SS where a fresh session read +36.6),
# so the delays are found again first.
puts "7_5_swap: $swaps cells swapped"
worst_slacks
foreach ram [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] {get_full_name $cell}]] {
  puts [format "7_5_swap: %s clock now %.1f ps after the registers' mean" $ram \
    [expr {[clock_arrival [get_pins $ram/clk] clk_core slow] - $mean}]]
}
report_stage 7_5_swap $report_dir
write_db $::env(STAGE_OUTPUT)

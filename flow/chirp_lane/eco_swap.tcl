# Lane partition threshold-voltage ECO

# Mends the last misses of the routed and extracted layout by swapping
# cells to their SLVT twins of the same footprint, so that no cell moves
# and no wire changes. A slow path's cells speed it, and a hold miss takes
# its capture clock earlier. Each swap is kept only where the block's
# worst setup and hold stay at their margins, or where they stood. The
# partition has no slower flavour than LVT to slow a path. The stage times
# functional mode, whose register paths shift mode shares, and sign-off
# times both.

set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/common/stage.tcl
source $::env(PROJECT_ROOT)/flow/common/report.tcl
set report_dir $::env(LEVEL_BUILD)/reports

# Read the extracted parasitics of the routed layout
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_stage 7_6_swap_before $report_dir

# Return the worst setup and hold (ps) over both corners, timed afresh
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

# Return a cell's SLVT twin, or "" if it has none or is SLVT already
proc slvt_twin {cell} {
  set master [get_property $cell ref_name]
  if {![regexp {^(.*_ASAP7_75t_)L$} $master -> stem]} {
    return ""
  }
  if {[get_lib_cells -quiet */${stem}SL] eq ""} {
    return ""
  }
  return ${stem}SL
}

# Swap a cell to its twin, and keep it only if neither worst slack falls
# under both its margin and where it stood
set setup_margin 2.0
set hold_margin 2.0
set swaps 0
set slacks [worst_slacks]
puts [format "7_6_swap: setup WNS %.1f ps, hold WNS %.1f ps over both corners" {*}$slacks]
proc try_swap {cell} {
  global slacks setup_margin hold_margin
  set twin [slvt_twin $cell]
  if {$twin eq ""} {
    return 0
  }
  set before [get_property $cell ref_name]
  replace_cell $cell $twin
  lassign $slacks setup hold
  lassign [worst_slacks] new_setup new_hold
  if {$new_setup < min($setup, $setup_margin) || $new_hold < min($hold, $hold_margin)} {
    replace_cell $cell $before
    puts [format "7_6_swap: %s kept at %s, setup %.1f and hold %.1f ps with the swap" \
      [get_full_name $cell] $before $new_setup $new_hold]
    return 0
  }
  set slacks [list $new_setup $new_hold]
  incr ::swaps
  puts [format "7_6_swap: %s %s to %s, setup %.1f and hold %.1f ps" \
    [get_full_name $cell] $before $twin $new_setup $new_hold]
  return 1
}

# Speed the worst path to each endpoint under a setup margin, recovery
# among them, from its endpoint back, until the endpoint meets it
# A swap leaves the paths found before it stale, and reading one stops the
# timer, so each path's cells are named first.
proc speed_paths {paths margin {pins {}}} {
  set found {}
  foreach path_end $paths {
    set endpoint [$path_end pin]
    if {[llength $pins] && [get_property $endpoint lib_pin_name] ni $pins} continue
    set cells {}
    foreach point [lreverse [get_property $path_end points]] {
      set pin [get_property $point pin]
      if {[string first / [get_full_name $pin]] < 0} continue
      if {[get_property $pin direction] ne "output" || [get_property $pin is_clock]} continue
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
    lappend found [get_full_name $endpoint] $cells
  }
  foreach {endpoint cells} $found {
    puts "7_6_swap: setup under $margin ps at $endpoint"
    foreach cell $cells {
      if {[get_property [get_pins $endpoint] slack_max] >= $margin} break
      try_swap [get_cells $cell]
    }
  }
}
speed_paths [find_timing_paths -path_delay max -corner slow -group_path_count 100 \
  -endpoint_path_count 1 -slack_max $setup_margin -sort_by_slack] $setup_margin

# Recovery from the reset ports counts from a reference register that
# this session, with two corners, picks apart from sign-off, so it keeps
# more. Sign-off missed rst_core_n's recovery at the core synchronizer's
# second stage by 0.3 ps at SS.
set recovery_margin 15.0
speed_paths [find_timing_paths -path_delay max -corner slow -from [all_inputs -no_clocks] \
  -group_path_count 100 -endpoint_path_count 1 -slack_max $recovery_margin -sort_by_slack] \
  $recovery_margin {RESETN SETN}

# Take the capture clock of each hold miss earlier: its leaf driver, or
# else the buffer ahead of it
set found {}
foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 100 \
    -endpoint_path_count 1 -slack_max $hold_margin -sort_by_slack] {
  set drivers {}
  set pin [get_property $path_end endpoint_clock_pin]
  for {set level 0} {$level < 2} {incr level} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} break
    set cell [get_cells -of_objects $driver]
    lappend drivers [get_full_name $cell]
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  lappend found [get_full_name [$path_end pin]] $drivers
}
foreach {endpoint drivers} $found {
  puts "7_6_swap: hold under the margin at $endpoint"
  foreach cell $drivers {
    if {[get_property [get_pins $endpoint] slack_min] >= $hold_margin} break
    try_swap [get_cells $cell]
  }
}

# Fail where a miss is left, so that the flow stops before sign-off
lassign [worst_slacks] setup hold
puts [format "7_6_swap: %d cells swapped; setup WNS %.1f ps, hold WNS %.1f ps over both corners" $swaps $setup $hold]
if {$setup < 0 || $hold < 0} {
  error "7_6_swap: setup or hold still misses"
}

# Report and save
report_stage 7_6_swap $report_dir
write_db $::env(STAGE_OUTPUT)

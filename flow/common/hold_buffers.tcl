# Hold buffer count

# Print and write the hold buffers' count and their share of the
# standard-cell area (macros, taps and fill left out). The resizer names
# the buffers that hold repair adds hold<number> in their module, and the
# flow's own removal, port and output hold repairs NAME_delay_R_I and
# NAME_hold_R_I.
proc is_hold_buffer {name} {
  return [regexp {(^|/)(hold[0-9]+|[a-z_]+_(delay|hold)_[0-9]+_[0-9]+)$} $name]
}
proc report_hold_buffers {stage report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set hold_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[is_hold_buffer [$inst getName]]} {
      incr count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  set line [format "%s: %d hold buffers, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
    $stage $count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
  puts $line
  set out [open $report_file w]
  puts $out $line
  close $out
}

# Chirp merger stage figures

# Note the stage's start, for its wall time
set ::stage_start [clock seconds]

# Write the stage's figures to reports/STAGE.figures.txt: setup at the slow
# corner, hold at the fast corner, the standard-cell area (taps and fill
# aside), the hold buffers and their share of it, the wall time so far,
# and any further lines that the stage gives
proc write_stage_figures {stage report_dir {extra {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  set holds 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      incr holds
      set hold_area [expr {$hold_area + $area}]
    }
  }
  set lines [list \
    [format "%s: setup WNS %.1f ps, TNS %.1f ps at the slow corner" $stage \
      [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max]] \
    [format "%s: hold WNS %.1f ps at the fast corner, %.1f ps at the slow corner" $stage \
      [sta::worst_slack -corner fast -min] [sta::worst_slack -corner slow -min]] \
    [format "%s: standard-cell area %.1f um2, taps and fill aside" $stage $cell_area] \
    [format "%s: %d hold buffers, %.1f um2, %.2f%% of the standard-cell area" $stage $holds $hold_area \
      [expr {100.0 * $hold_area / $cell_area}]] \
    [format "%s: wall time %.1f min" $stage [expr {([clock seconds] - $::stage_start) / 60.0}]]]
  set out [open $report_dir/$stage.figures.txt w]
  foreach line [concat $lines $extra] {
    puts $line
    puts $out $line
  }
  close $out
}

# Chirp merger hand-off views

# Writes the top's Liberty view at VIEW_CORNER (slow, typical or fast) from
# its final database and SPEF, and at the typical corner its abstract LEF.
# Run one session for each corner, since with several corners loaded every
# view takes the slow corner's clock-to-output. The partitions stand in by
# their own views of the same corner.

set corner $::env(VIEW_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Read the kit's views, the banks' and the partition's at this corner only
define_corners $corner
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt $::env(ASAP7_USE_VT) {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $::env(FAKERAM_LIB)
read_liberty $::env(VIEW_LANE_DIR)/chirp_lane_$corner.lib

# Read the final layout, its parasitics and the constraints with the tree built
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Report the slack at this corner
puts [format "handoff_%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Write the abstract once, with its supply pins whole
set lef $::env(VIEW_DIR)/chirp_merger.lef
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $lef

  # Find the safety controller's corner, which the floorplan obstructs on M1
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set corner_box ""
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M1" && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set corner_box $box
    }
  }
  if {$corner_box eq ""} {
    error "no obstruction at the die's northeast corner"
  }
  set width [expr {[$die xMax] / double($units)}]
  set height [expr {[$die yMax] / double($units)}]
  set corner_x [expr {[$corner_box xMin] / double($units)}]
  set corner_y [expr {[$corner_box yMin] / double($units)}]

  # Obstruct the L only. The bloated obstructions cover the whole bounding
  # box, but the SoC places its lockstep safety controller in the corner.
  set file [open $lef]
  set lines [split [read $file] "\n"]
  close $file
  set output {}
  set opened 0
  foreach line $lines {
    if {[regexp {^(\s*)RECT\s+0\s+0\s+(\S+)\s+(\S+)\s*;} $line -> indent x y]
        && abs($x - $width) < 1e-3 && abs($y - $height) < 1e-3} {
      lappend output "${indent}RECT 0 0 $corner_x $height ;" "${indent}RECT $corner_x 0 $width $corner_y ;"
      incr opened
    } else {
      lappend output $line
    }
  }
  if {!$opened} {
    error "no obstruction over the whole die in $lef"
  }
  set file [open $lef w]
  puts -nonewline $file [join $output "\n"]
  close $file
  puts "Opened the corner from ($corner_x, $corner_y) on $opened layers of the abstract"
}

# Write the timing view
write_timing_model -library_name chirp_merger_$corner -cell_name chirp_merger \
  $::env(VIEW_DIR)/chirp_merger_$corner.lib

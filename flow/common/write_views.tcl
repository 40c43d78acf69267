# Hand-off views at one corner

# Writes a hardened level's Liberty view at VIEW_CORNER (slow, typical or
# fast) from its final database and SPEF, and with WRITE_LEF its abstract
# LEF. Run one session for each corner: with several corners loaded, every
# view takes the slow corner's clock-to-output, which hides hold at the top.
# VIEW_SDC is the functional SDC without set_driving_cell, since
# write_timing_model would count the driving cell into every arc.

set corner $::env(VIEW_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(PROJECT_ROOT)/flow/common/clock_tree.tcl
source $::env(PROJECT_ROOT)/flow/common/split_supply_pins.tcl

# Read the kit's views and the macro's at this corner only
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
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Report the slack and the clocks at this corner
set stage views_$corner
puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
report_clock_trees $stage $::env(VIEW_REPORTS)/$stage.clocks.txt [list $corner] {scan_en test_mode}

# Write the views
set name [[ord::get_db_block] getName]
if {[info exists ::env(WRITE_LEF)] && $::env(WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef

  # Cut the supply pins into pieces of half the 5.4 um supply pitch that
  # the partition and the top share. With the partition on the top's
  # 5.4 um grid, each top M7 strap then lands on a piece of its own and
  # the cuts fall 0.54 um clear of the straps.
  split_supply_pins $::env(VIEW_DIR)/$name.lef 2.7
}
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(VIEW_DIR)/${name}_$corner.lib

# Lane partition views for the top

# Writes a placed partition's abstract LEF and its Liberty view at one
# corner, with its clocks propagated once its trees are built. Run one
# session for each corner: with several corners loaded, the fast view
# takes the slow clock-to-output and hides hold at the top.

set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(PROJECT_ROOT)/flow/common/split_supply_pins.tcl

# Read the kit's views at this corner only
set process [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt $::env(ASAP7_USE_VT) {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $::env(FAKERAM_LIB)

# Read the placed partition and its constraints, without set_driving_cell,
# which write_timing_model would count into every arc
read_db $::env(LANE_ODB)
read_sdc $::env(VIEW_SDC)

# Propagate the clocks of a partition whose trees are built, that is one
# whose clk_core port drives buffers only
set tree_built 1
foreach iterm [[[[ord::get_db_block] findBTerm clk_core] getNet] getITerms] {
  if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set tree_built 0
  }
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the views. The abstract blocks each occupied layer whole, as the
# routed partition's does, so that a top built on it keeps the same LEF.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/chirp_lane.lef
  split_supply_pins $::env(VIEW_DIR)/chirp_lane.lef 2.7
}
write_timing_model -library_name chirp_lane_$corner -cell_name chirp_lane \
  $::env(VIEW_DIR)/chirp_lane_$corner.lib

# Chirp merger final database, netlist and parasitics

set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/chirp_merger/figures.tcl
source $::env(PROJECT_ROOT)/flow/chirp_merger/top_stage.tcl
source $::env(PROJECT_ROOT)/flow/common/report.tcl
source $::env(PROJECT_ROOT)/flow/common/clock_tree.tcl
source $::env(PROJECT_ROOT)/flow/common/hold_buffers.tcl
source $::env(PROJECT_ROOT)/flow/chirp_merger/clock_branches.tcl
source $::env(PROJECT_ROOT)/flow/common/physical_cells.tcl
source $::env(PROJECT_ROOT)/flow/common/port_nets.tcl
set report_dir $::env(LEVEL_BUILD)/reports
set final [file rootname $::env(STAGE_OUTPUT)]

# Join every cell to the supplies, and name the leaf pads' nets apart
# from their buffers
source $::env(PROJECT_ROOT)/flow/common/connect_supplies.tcl
name_nets_apart_from_cells

# Write the database and the DEF ahead of extraction, which drops the
# router's patches
write_db $final.odb
write_def $final.def

# Write the netlist without fill and taps
write_verilog -remove_cells [physical_only_masters] $final.v

# Extract with the platform's rules. ASAP7 has one rule set, so one
# extraction serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $final.spef
}

# Report on the extracted layout
report_stage 8_final $report_dir
report_top_clock_trees 8_final $report_dir/8_final.clocks.txt {slow fast} {scan_en test_mode}
report_hold_buffers 8_final $report_dir/8_final.hold_buffers.txt
read_clock_branches [clock_branch_heads]
report_branches 8_final $report_dir/8_final.branches.txt
write_stage_figures 8_final $report_dir

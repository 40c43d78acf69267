# Lane partition clock trees

source $::env(PROJECT_ROOT)/flow/common/stage.tcl
source $::env(PROJECT_ROOT)/flow/common/report.tcl
source $::env(PROJECT_ROOT)/flow/common/clock_tree.tcl
source $::env(PROJECT_ROOT)/flow/common/hold_buffers.tcl
source $::env(PROJECT_ROOT)/flow/common/port_buffers.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set report_dir $::env(LEVEL_BUILD)/reports

# Buffer the inputs that meet logic directly, and legalize
buffer_bare_ports BUFx4_ASAP7_75t_L
detailed_placement

# Estimate clock wires on M5. The platform's clock estimate (51 ohm/um) is
# nearly three times M5's resistance, and its trees come out too deep.
set_wire_rc -clock -layer M5

# Detach the slot RAMs' clock pins, which the tree builder would put on a
# tree of their own, clocked apart from their registers
set detached [detach_macro_clocks $MACRO_MASTER clk]

# Build both trees from BUFx12
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Pad the early clk_core leaves at SS. The tree builder balances the
# leaves only to about 60 ps here, and the hierarchy's 100 ps of skew
# leaves the partition 45. A BUFx4 pad adds about 30 ps at SS, so only
# leaves more than 28 ps early are padded: none then lands after the
# latest leaf, and the insertion does not grow.
set leaf_tolerance 28
set leaf_rounds 3
pad_leaves clk_core slow $leaf_tolerance BUFx4_ASAP7_75t_L $leaf_rounds

# Hang each RAM's clock pin on a buffer of its own, 15 ps (at SS) before
# the registers that feed it, inside their spread. Hold at the RAM inputs
# is then met by data-path repair, not by clock skew.
set macro_clock_early 15
set macro_clock_reach 120
set macro_pad_limit 6
attach_macro_clocks $detached clk clk_core clk_core slow $clock_buffer $macro_clock_early $macro_clock_reach \
  slot_ram_clock BUFx2_ASAP7_75t_L $macro_pad_limit

# Legalize the tree
detailed_placement
source $::env(PROJECT_ROOT)/flow/common/connect_supplies.tcl

# Read the constraints again with the tree built, so that the port budgets
# count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_trees 6_cts_tree $report_dir/6_cts_tree.clocks.txt {slow fast} {scan_en test_mode}
report_stage 6_cts_tree $report_dir

# Repair setup, then hold at both corners.
# The hold margin covers flat timing, which reads hold inside a block 4 to
# 6 ps worse than the block alone, and sign-off's extraction, which read
# hold at SS 5 ps worse than the flow's own.
set setup_margin 10
set hold_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# Legalize the repairs
detailed_placement
optimize_mirroring
check_placement -verbose
source $::env(PROJECT_ROOT)/flow/common/connect_supplies.tcl

# Report and save
estimate_parasitics -placement
report_stage 6_1_cts $report_dir
report_clock_trees 6_1_cts $report_dir/6_1_cts.clocks.txt {slow fast} {scan_en test_mode}
report_hold_buffers 6_1_cts $report_dir/6_1_cts.hold_buffers.txt
write_db $::env(STAGE_OUTPUT)

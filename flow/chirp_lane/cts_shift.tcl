# Lane partition hold repair in scan shift

# Shift mode runs one tester clock through both trees, so that paths which
# the functional constraints leave without a hold check (reset ports into
# their synchronizers, Gray pointers into the other domain, scan inputs
# into the link domain) get one. This session reads the shift constraints
# alone and repairs their hold at both corners.

set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/common/stage.tcl
source $::env(PROJECT_ROOT)/flow/common/report.tcl
source $::env(PROJECT_ROOT)/flow/common/hold_buffers.tcl
source $::env(PROJECT_ROOT)/flow/common/eco.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set report_dir $::env(LEVEL_BUILD)/reports

# Shift the chains, as sign-off's shift mode does
set_case_analysis 1 [get_ports scan_en]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_stage 6_2_shift_before $report_dir

# Repair hold, removal and the ports' hold with the routed ECO's margins,
# so that the ECO after routing has little or nothing left to repair. The
# clock pins arrive as the top delivers them, clk_core up to 260 ps after
# rx_clk, which the shift constraints give. The reset ports arrive 40 ps
# before the mean there, so the synchronizers' first stages may take more
# rounds of removal buffers than the other pins.
set hold_margin 8
set removal_margin 25
set port_hold_margin 20
repair_timing -hold -hold_margin $hold_margin
repair_removal BUFx2_ASAP7_75t_L $removal_margin 8 shift_removal
repair_port_hold BUFx2_ASAP7_75t_L $port_hold_margin 4 -inf shift_port

# Legalize and save
detailed_placement
check_placement -verbose
source $::env(PROJECT_ROOT)/flow/common/connect_supplies.tcl
estimate_parasitics -placement
report_stage 6_2_shift $report_dir
report_hold_buffers 6_cts $report_dir/6_cts.hold_buffers.txt
write_db $::env(STAGE_OUTPUT)

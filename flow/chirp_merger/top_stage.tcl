# Chirp merger stage setup

# Read the kit, the level's settings, the previous stage and the constraints.
# The kit's RVT libraries differ in a few arcs between corners (STA-1111).
suppress_message STA 1111

# Read the partition's views at each corner, before the constraints
set ::env(BLOCK_LIBS) {}
foreach corner {slow fast} {
  lappend ::env(BLOCK_LIBS) $corner $::env(LEVEL_BUILD)/lane/chirp_lane_$corner.lib
}
source $::env(PROJECT_ROOT)/flow/common/stage.tcl

# Clear scan_en's case once more, so that no stale constant is left on its
# net. test_mode stays low as in functional mode, since with it free the
# timer would time the reset ports through the synchronizers' bypass on
# the functional clocks; place.tcl frees it only to buffer its port.
set_case_analysis 0 [get_ports scan_en]
unset_case_analysis [get_ports scan_en]


# The platform gives M8 and M9 no resistance, which stops drop analysis
# (PSM-0021): take the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Return the number of scan chains of each partition, from u_lane0's pins
proc lane_scan_chains {} {
  set count 0
  foreach pin [[[ord::get_db_block] findInst u_lane0] getITerms] {
    if {[string match {scan_out\[*} [[$pin getMTerm] getName]]} {
      incr count
    }
  }
  return $count
}

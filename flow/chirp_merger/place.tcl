# Chirp merger scan stitching, repair and detailed placement

# The stitching edits the netlist in a session of its own, as the
# partition's does, apart from the timing-driven placer.

source $::env(PROJECT_ROOT)/flow/chirp_merger/top_stage.tcl
source $::env(PROJECT_ROOT)/flow/common/report.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Rename the scan ports of the top's own chains to bits 0 up and the
# partitions' to a holding name, since the shared stitching script starts
# its chains at scan_in[0]; restore the names once stitched
proc rename_scan_ports {from to count} {
  set block [ord::get_db_block]
  foreach direction {in out} {
    for {set chain 0} {$chain < $count} {incr chain} {
      [$block findBTerm "scan_${direction}\[[expr {$from + $chain}]\]"] \
        rename "scan_${direction}\[[expr {$to + $chain}]\]"
    }
  }
}
set lane_chains [expr {4 * [lane_scan_chains]}]
set top_chains [expr {[llength [get_ports {scan_in[*]}]] - $lane_chains}]
rename_scan_ports 0 1000 $lane_chains
rename_scan_ports $lane_chains 0 $top_chains

# Stitch the top's chains by location
set ::env(SCAN_CHAINS) $top_chains
source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl
rename_scan_ports 0 $lane_chains $top_chains
rename_scan_ports 1000 0 $lane_chains

# Move the top's scan ports along the south edge of the west leg to their
# chains' ends, so that no chain's wire crosses a partition
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set west_leg_end [expr {[$box xMin] / double($units) - 16.0}]
  }
}
set taken {}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    if {[[$pin getBBox] yMin] == 0} {
      lappend taken [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2.0 / $units}]
    }
  }
}
for {set chain $lane_chains} {$chain < $lane_chains + $top_chains} {incr chain} {
  set first [[lindex [[[$block findBTerm "scan_in\[$chain\]"] getNet] getITerms] 0] getInst]
  set last [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
  foreach {name inst} [list "scan_in\[$chain\]" $first "scan_out\[$chain\]" $last] {
    set x [expr {min(max([lindex [$inst getLocation] 0] / double($units), 4.0), $west_leg_end)}]

    # Take the nearest M5 track at least 0.192 um from every pin on the edge
    set track [expr {round(($x - 0.012) / 0.048)}]
    for {set step 0} {$step < 2000} {incr step} {
      set candidate [expr {0.012 + ($track + ($step % 2 ? -1 : 1) * (($step + 1) / 2)) * 0.048}]
      set clear 1
      foreach other $taken {
        if {abs($other - $candidate) < 0.192} {
          set clear 0
          break
        }
      }
      if {$clear} break
    }
    place_pin -pin_name $name -layer M5 -location [list $candidate 0] -pin_size {0.024 0.192} \
      -force_to_die_boundary
    lappend taken $candidate
  }
}
puts "Moved [expr {2 * $top_chains}] scan ports to their chains' ends"

# Buffer the ports, so that each port that switches drives or is driven by
# one buffer. buffer_ports and repair_design pass over an input under case
# analysis, so test_mode is free for them and held low again for timing.
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs

# Repair slew, capacitance and long wires, then setup, then legalize
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# Report and save
estimate_parasitics -placement
# Join the new cells to the supplies
source $::env(PROJECT_ROOT)/flow/common/connect_supplies.tcl

report_stage 5_place $::env(LEVEL_BUILD)/reports
write_db $::env(STAGE_OUTPUT)

# Route globally to measure congestion
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(LEVEL_BUILD)/reports/5_place.congestion.rpt

# Chirp merger power grid

source $::env(PROJECT_ROOT)/flow/chirp_merger/top_stage.tcl
set units [$block getDbUnitsPerMicron]

# Connect every supply pin, taps, banks and partitions included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, M5 and M6 straps for the cells, an M7 strap layer
# and an M8 and M9 mesh that carries power only. M7 straps stand 5.4 um
# apart, as the partitions' M6 pins do, since signals use under 2% of M7
# and each partition's current enters through the vias onto its pins.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 5.4 -offset 2.7

# Build the mesh of 1.8 um straps, near the deck's widest of 2 um, 10 um
# apart. At 1.6 um and 25 um apart, with bumps off the M8 straps, the M9
# straps alone dropped 25 mV between a bump and the mesh.
set mesh_width 1.8
set mesh_pitch 10.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -pitch $mesh_pitch -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $mesh_width -pitch $mesh_pitch -offset 2.84 -extend_to_boundary

# Vias between the layers; the kit's deck wants V6 cuts 45 nm apart and V8
# cuts 57 nm apart, closer than pdngen's default arrays
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Drop from the M7 straps onto the partitions' M6 supply pins
define_pdn_grid -name lanes -macro -cells chirp_lane -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# Join the banks' M4 supply pins from the M5 straps that cross them
define_pdn_grid -name banks -macro -cells $BANK_MASTER -voltage_domains CORE -halo [lrepeat 4 $BANK_HALO]
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# Check each supply net; the bumps that feed it are listed apart
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

# Return a net's straps on a layer as {center low high} in um, along the
# strap, joined where they touch
proc straps {net_name layer} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set pieces {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      set width [expr {[$box xMax] - [$box xMin]}]
      set length [expr {[$box yMax] - [$box yMin]}]
      if {$length > $width} {
        lappend pieces [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
          [expr {[$box yMin] / double($units)}] [expr {[$box yMax] / double($units)}]]
      } else {
        lappend pieces [list [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}] \
          [expr {[$box xMin] / double($units)}] [expr {[$box xMax] / double($units)}]]
      }
    }
  }
  set joined {}
  foreach piece [lsort -real -index 1 [lsort -real -index 0 $pieces]] {
    lassign $piece center low high
    lassign [lindex $joined end] last_center last_low last_high
    if {[llength $joined] && abs($center - $last_center) < 0.001 && $low <= $last_high} {
      lset joined end [list $center $last_low [expr {max($high, $last_high)}]]
    } else {
      lappend joined $piece
    }
  }
  return $joined
}

# Return whether a strap of the list at this center covers a point
proc covers {straps center point} {
  foreach strap $straps {
    lassign $strap strap_center low high
    if {abs($strap_center - $center) < 0.001 && $point > $low + 1.0 && $point < $high - 1.0} {
      return 1
    }
  }
  return 0
}

# List the bumps' feed points. Each rail has a 16 um bump every 50 um in
# both directions, over a crossing of its own M9 and M8 straps, so that its
# current enters the mesh without running along a thin strap first. The
# VSS bumps sit midway between the VDD bumps. A bump feeds its M9 strap at
# three points 6 um apart.
set bump_step 5
set bumps [open $::env(LEVEL_BUILD)/bumps.toml w]
puts $bumps "# M9 feed points of the bumps (layer, x, y in um), for \[power\].sources"
foreach {net first} {VDD 0 VSS 3} {
  set m9 [straps $net M9]
  set m8 [straps $net M8]
  set columns [lsort -real -unique [lmap strap $m9 {lindex $strap 0}]]
  set rows [lsort -real -unique [lmap strap $m8 {lindex $strap 0}]]
  set points {}
  for {set column $first} {$column < [llength $columns]} {incr column $bump_step} {
    set x [lindex $columns $column]
    for {set row $first} {$row < [llength $rows]} {incr row $bump_step} {
      set y [lindex $rows $row]
      if {![covers $m9 $x $y] || ![covers $m8 $y $x]} continue
      foreach offset {-6.0 0.0 6.0} {
        set point_y [expr {$y + $offset}]
        if {[covers $m9 $x $point_y]} {
          lappend points [format {["M9", %.3f, %.3f]} $x $point_y]
        }
      }
    }
  }
  puts $bumps "$net = \[\n  [join $points ",\n  "],\n\]"
  puts "bumps: [llength $points] feed points on $net"
}
close $bumps

write_db $::env(STAGE_OUTPUT)

# Lane partition floorplan

source $::env(PROJECT_ROOT)/flow/common/stage.tcl
set dbu [$block getDbUnitsPerMicron]

# Measure the synthesized cells and the macros
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq $MACRO_MASTER} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Cells %.1f um2, macros %.1f um2 in %d instances" $cell_area $macro_area [llength $macros]]
if {[llength $macros] != [llength $MACRO_ORIENTATIONS]} {
  error "Found [llength $macros] $MACRO_MASTER instances, expected [llength $MACRO_ORIENTATIONS]"
}

# Fit the core inside the fixed die, in whole rows and sites
set row_height 0.27
set site_width 0.054
set margin $CORE_MARGIN
set die_width $DIE_WIDTH
set die_height $DIE_HEIGHT
set height [expr {floor(($die_height - 2 * $margin) / $row_height + 1e-6) * $row_height}]
set width [expr {floor(($die_width - 2 * $margin) / $site_width + 1e-6) * $site_width}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
puts [format "Core %.3f x %.3f um, %.1f%% utilization against %s +/- %s" \
  $width $height $utilization $CORE_UTILIZATION $UTILIZATION_TOLERANCE]
if {abs($utilization - $CORE_UTILIZATION) > $UTILIZATION_TOLERANCE} {
  error "Utilization [format %.1f $utilization]% is outside $CORE_UTILIZATION +/- $UTILIZATION_TOLERANCE% in the fixed die"
}

# Leave one row height between core and die, so that the outer rails stay inside
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Find the slot RAMs and order them by slot number
set ordered {}
foreach inst $macros {
  regexp {(\d+)} [$inst getName] -> slot
  lappend ordered [list $slot $inst]
}
set macros {}
foreach entry [lsort -integer -index 0 $ordered] {
  lappend macros [lindex $entry 1]
}

# Space the RAMs along the south edge.
# A pin channel opens west of a RAM whose pins face west (R0) and east of
# one whose pins face east (MY); RAMs back to back abut.
set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set offsets {}
set x 0.0
set previous ""
foreach orientation $MACRO_ORIENTATIONS {
  if {$previous ne "" && ($orientation eq "R0" || $previous eq "MY")} {
    set x [expr {$x + $MACRO_CHANNEL}]
  }
  lappend offsets $x
  set x [expr {$x + $macro_width}]
  set previous $orientation
}
set row_start [expr {$margin + round($MACRO_ROW_WEST / $site_width) * $site_width}]

# Raise the RAMs to the next M4 track step above the core edge (0.048 um),
# so that their pins lie on M4 tracks
set row_bottom [expr {ceil($margin / 0.048 - 1e-6) * 0.048}]

# Place the RAMs flush with the south edge and fix them
if {$MACRO_EDGE ne "south"} {
  error "This floorplan puts the RAMs on the south edge, not $MACRO_EDGE"
}
foreach inst $macros orientation $MACRO_ORIENTATIONS offset $offsets {
  set location [list [expr {$row_start + $offset}] $row_bottom]
  place_macro -macro_name [$inst getName] -location $location -orientation $orientation
  puts [format "Placed %s at %.3f %.3f %s" [$inst getName] {*}$location $orientation]
}

# Insert taps, with rows cut back by the halo around each RAM
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $MACRO_HALO -halo_width_y $MACRO_HALO

# Sort the signal pins onto their edges by the data flow
set west {}
set east {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side east
  foreach pattern $WEST_PINS {
    if {[string match $pattern $name]} {
      set side west
    }
  }
  lappend $side $name
}

# Spread each edge's pins evenly over its tracks, in name order
suppress_message PPL 70
set pin_layer [$tech findLayer $PIN_LAYER]
set track_grid [$block findTrackGrid $pin_layer]
set track_pitch [expr {[lindex [$track_grid getGridY] 1] - [lindex [$track_grid getGridY] 0]}]
set track_first [lindex [$track_grid getGridY] 0]
set pin_length 0.192
set pin_width [expr {[$pin_layer getWidth] / double($dbu)}]
foreach side {west east} x [list 0 $die_width] {
  set names [lsort -dictionary [set $side]]
  set count [llength $names]
  set tracks [expr {($die_height * $dbu - $track_first) / $track_pitch}]
  set index 0
  foreach name $names {
    set track [expr {int(($index + 0.5) * $tracks / $count)}]
    set y [expr {($track_first + $track * $track_pitch) / double($dbu)}]
    place_pin -pin_name $name -layer $PIN_LAYER -location [list $x $y] \
      -pin_size [list $pin_length $pin_width] -force_to_die_boundary
    incr index
  }
  puts "Placed $count pins on the $side edge"
}

# Report and save the floorplan
set core_area [expr {$width * $height}]
puts [format "Utilization %.2f%% of %.1f um2 (cells %.1f, macros %.1f)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $core_area $cell_area $macro_area]
write_db $::env(STAGE_OUTPUT)

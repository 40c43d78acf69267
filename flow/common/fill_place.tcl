# Placing cells on fill

# Index the fill cells by row, west to east
proc fill_by_row {} {
  set rows [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match FILLER_* [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  dict for {y cells} $rows {
    dict set rows $y [lsort -integer -index 0 $cells]
  }
  return $rows
}

# Place a cell on the run of abutting fill cells nearest a spot that is wide
# enough for it, and remove that fill. Fill stands only on legal sites, so
# the cell lands on a legal site of its row without the legalizer, whose
# search among held cells ends a few sites from the spot. Takes the fill
# from ::fill_index (fill_by_row) and the rows' orientations from
# ::row_orients (row_orientations), and returns the distance moved in
# database units.
proc place_in_fill {inst x y reach_rows} {
  upvar #0 fill_index rows
  upvar #0 row_orients orients
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best {}
  dict for {row_y cells} $rows {
    set row_distance [expr {abs($row_y + $height / 2 - $y)}]
    if {$row_distance > $reach_rows * $height} continue
    set count [llength $cells]
    set first 0
    set run_width 0
    for {set last 0} {$last < $count} {incr last} {
      lassign [lindex $cells $last] x_min x_max
      if {$last > $first && $x_min != [lindex $cells [expr {$last - 1}] 1]} {
        set first $last
        set run_width 0
      }
      incr run_width [expr {$x_max - $x_min}]
      while {$run_width - ([lindex $cells $first 1] - [lindex $cells $first 0]) >= $width} {
        incr run_width [expr {[lindex $cells $first 0] - [lindex $cells $first 1]}]
        incr first
      }
      if {$run_width < $width} continue
      set start [lindex $cells $first 0]
      set cost [expr {abs($start + $width / 2 - $x) + $row_distance}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $row_y $first $last $start]
      }
    }
  }
  if {![llength $best]} {
    error "No run of fill wide enough for [$inst getName] within $reach_rows rows"
  }
  lassign $best cost row_y first last start
  set cells [dict get $rows $row_y]
  foreach cell [lrange $cells $first $last] {
    odb::dbInst_destroy [lindex $cell 2]
  }
  dict set rows $row_y [lreplace $cells $first $last]
  $inst setOrient [dict get $orients $row_y]
  $inst setLocation $start $row_y
  $inst setPlacementStatus PLACED
  return $cost
}

# Index the rows' orientations by their y
proc row_orientations {} {
  set orients [dict create]
  foreach row [[ord::get_db_block] getRows] {
    dict set orients [[$row getBBox] yMin] [$row getOrient]
  }
  return $orients
}

# Supply pin splitting for abstracts

# The top's drop analysis ties each supply pin shape of a block to one node
# at the shape's centre. A partition's M6 supply pins run its whole width,
# so each shape's current entered the top's grid at one point between two
# straps. This proc cuts every VDD and VSS pin shape of an abstract LEF
# into pieces along its length, from its start, so that each top strap
# that crosses the shape lands on a piece of its own. The pieces abut, so
# the pin's outline is unchanged.
proc split_supply_pins {path piece} {
  set handle [open $path r]
  set lines [split [read $handle] \n]
  close $handle

  # Cut the RECT lines inside the supply pins
  set output {}
  set pin ""
  set shapes 0
  set pieces 0
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    }
    if {$pin ni {VDD VSS}
        || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x1 y1 x2 y2]} {
      lappend output $line
      continue
    }
    incr shapes
    set horizontal [expr {$x2 - $x1 >= $y2 - $y1}]
    lassign [expr {$horizontal ? [list $x1 $x2] : [list $y1 $y2]}] low high
    for {set start $low} {$start < $high - 1e-6} {set start [expr {$start + $piece}]} {
      set end [expr {min($start + $piece, $high)}]
      if {$horizontal} {
        lappend output [format "%sRECT  %.3f %s %.3f %s ;" $indent $start $y1 $end $y2]
      } else {
        lappend output [format "%sRECT  %s %.3f %s %.3f ;" $indent $x1 $start $x2 $end]
      }
      incr pieces
    }
  }

  # Fail on an abstract without supply shapes
  if {$shapes == 0} {
    error "split_supply_pins: $path has no VDD or VSS pin shapes"
  }
  set handle [open $path w]
  puts -nonewline $handle [join $output \n]
  close $handle
  puts "split_supply_pins: $shapes supply pin shapes cut into $pieces pieces in $path"
}

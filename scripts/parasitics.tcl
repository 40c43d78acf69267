# Parasitics annotation check

# Gives the measurement scripts unannotated_nets, which they call after
# their last read_spef. It writes OpenSTA's report of the drivers that the
# parasitics reach not at all or only in part, and returns
#
#   MISSING PARTIAL UNREAD NET...
#
# MISSING counts the nets with a driver and at least one load that have no
# parasitics, PARTIAL the nets whose parasitics miss a load, and UNREAD the
# report's lines that do not parse or name no pin. Up to five NETs are
# named, a port's net by its port. A driver with no load has nothing to
# time and does not count, such as a clock tree's dummy load or an unused
# scan output's buffer. Run by sta or openroad.

proc unannotated_nets {report} {
  report_parasitic_annotation -report_unannotated > $report
  set counts {missing 0 partial 0}
  set headers {}
  set listed {missing 0 partial 0}
  set unread 0
  set nets {}
  set section ""
  set after_driver 0

  # Read each section's header, its drivers and each partial driver's loads
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {$section eq "" && [regexp {^Found ([0-9]+) unannotated drivers\.$} $line -> count]} {
      set section missing
      dict set headers missing $count
      set after_driver 0
    } elseif {$section eq "missing" && [regexp {^Found ([0-9]+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
      dict set headers partial $count
      set after_driver 0
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
      dict incr listed $section
      set after_driver [expr {$section eq "partial"}]
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq "" || ![llength [$pin vertices]]} {
        incr unread
        continue
      }

      # Count a missing net only where the driver has a load
      set edges [[lindex [$pin vertices] end] out_edge_iterator]
      set loaded [$edges has_next]
      $edges finish
      if {$section eq "partial" || $loaded} {
        dict incr counts $section
        if {[llength $nets] >= 5} {
          continue
        } elseif {[$pin is_top_level_port]} {
          lappend nets [get_full_name $pin]
        } else {
          lappend nets [get_full_name [get_nets -of_objects $pin]]
        }
      }
    } elseif {$after_driver && [regexp {^  \S+$} $line]} {
      continue
    } else {
      incr unread
    }
  }
  close $stream

  # Count a missing header, or a section whose drivers disagree with it, as unread
  foreach section {missing partial} {
    if {![dict exists $headers $section] || [dict get $headers $section] != [dict get $listed $section]} {
      incr unread
    }
  }
  return [join [list [dict get $counts missing] [dict get $counts partial] $unread {*}$nets]]
}

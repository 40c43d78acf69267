# Detailed routing on a routed layout

# Return the nets named in a router's violation report, supplies left out
proc violation_nets {report_file} {
  set block [ord::get_db_block]
  set nets [dict create]
  if {![file exists $report_file]} {
    return {}
  }
  set report [open $report_file]
  while {[gets $report line] >= 0} {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
      }
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $report
  return [dict values $nets]
}

# Route in detail, writing the router's remaining violations to
# report_file, for at most ATTEMPTS runs. On a routed layout the router can
# stop on a pin that it finds no access point for (DRT-1231), on a net that
# was not touched: the wires of that pin's cell are then taken up and the
# routing run again. The router can also end with violations between a
# clock net's wider rule and the rails: the nets named are taken up and
# routed again.
proc route_in_detail {report_file attempts} {
  set block [ord::get_db_block]
  set stopped 0
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    # Substitute the report's path here: tee runs its command in a scope
    # of its own, where report_file is not set
    set command [list detailed_route -output_drc $report_file -verbose 1]
    if {![catch {tee -variable output $command} message]} {
      set nets [violation_nets $report_file]
      if {![llength $nets]} {
        return
      }
      foreach net $nets {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      puts "Routing ended with violations on [llength $nets] nets; they are routed again"
      continue
    }
    if {![regexp {Pin (\S+) does not have access point} $output -> pin]} {
      error $message
    }
    incr stopped

    # Find the cell by its name as the router prints it, escapes and all,
    # or else without the escapes
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $name]]
    }
    set pin [string map {\\ ""} $pin]
    if {$inst eq "NULL"} {
      error "no instance for pin $pin: $message"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "Pin $pin had no access point; its cell's nets are routed again"
  }
  if {!$stopped && ![llength [violation_nets $report_file]]} {
    return
  }

  # Route every net again from its guides. On a routed layout each reroute
  # of one cell's nets met the next pin without access, on nets that no
  # repair had touched.
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  puts "Detailed routing did not end clean in $attempts runs; all $count nets are routed again from their guides"
  detailed_route -output_drc $report_file -verbose 1
}

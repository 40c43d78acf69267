# Detailed routing on a routed layout

# Route in detail, writing the router's remaining violations to
# report_file. On a routed layout the router can stop on a pin that it
# finds no access point for (DRT-1231), on a net that was not touched: the
# wires of that pin's cell are then taken up and the routing run again.
proc route_in_detail {report_file attempts} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    # Substitute the report's path here: tee runs its command in a scope
    # of its own, where report_file is not set
    set command [list detailed_route -output_drc $report_file -verbose 1]
    if {![catch {tee -variable output $command} message]} {
      return
    }
    if {![regexp {Pin (\S+) does not have access point} $output -> pin]} {
      error $message
    }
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
  error "detailed routing stopped $attempts times on pins without access points"
}

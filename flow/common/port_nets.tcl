# Port net names

# Give each port's net the port's name. Earlier repairs can leave a port on
# a net of another name while an inner net keeps the port's name, and the
# netlist writer then joins the two with an assign. The inner net becomes
# NAME_inner, with brackets turned to underscores.
proc name_port_nets {} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getName] eq $name} continue
    set other [$block findNet $name]
    if {$other ne "NULL"} {
      set inner "[string map {[ _ ] {}} $name]_inner"
      puts "Renamed inner net $name to $inner"
      $other rename $inner
    }
    $net rename $name
    incr count
  }
  puts "Named $count port nets after their ports"
}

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

# Give each net that shares its name with a cell a name of its own. The
# leaf pads' buffers and nets come out of insert_buffer with one name, which
# a netlist cannot hold, and a timer that reads the netlist then finds no
# parasitics for those nets. The net becomes NAME_net.
proc name_nets_apart_from_cells {} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    if {[$block findNet ${name}_net] ne "NULL"} {
      error "Net $name shares its name with a cell, and ${name}_net is taken"
    }
    $net rename ${name}_net
    incr count
  }
  puts "Renamed $count nets that shared their names with cells"
}

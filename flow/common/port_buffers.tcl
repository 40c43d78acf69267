# Port buffers

# Put a buffer behind each input port that meets logic directly, and ahead
# of each output port that logic drives directly, so that every port that
# switches has a buffer. Clock ports are left to the tree builder. The
# buffers and their nets are named port_buffer_N and port_buffered_N.
proc buffer_bare_ports {buffer} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] in $clock_ports} continue

    # Find the cells on the port's side of the net
    if {[$bterm getIoType] eq "INPUT"} {
      set cells [lmap iterm [$net getITerms] {$iterm getInst}]
    } else {
      set driver [$net getFirstOutput]
      set cells [expr {$driver eq "NULL" ? {} : [list [$driver getInst]]}]
    }

    # Buffer the port unless buffers alone meet it
    set bare [expr {![llength $cells]}]
    foreach inst $cells {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} continue
    insert_buffer -net [$net getName] -buffer_cell $buffer \
      -buffer_name port_buffer_$count -net_name port_buffered_$count
    incr count
  }
  puts "Buffered $count ports"
}

# Stitched netlist for simulation

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# Rename nets that carry a port's name without being its net, which
# write_verilog would join to the port. Stitching leaves the RTL's tie buffer
# on each scan output's old net, and port buffering leaves the flop's net
# with the port's name.
set renamed {}
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port eq "NULL" || [$port getNet] eq $net} continue
  lappend renamed [$net getName]
  $net rename "[$net getName]_unported"
}
puts "scan_shift: renamed [llength $renamed] nets that shared a port's name: [join [lrange $renamed 0 5] {, }]"

# Write the netlist without saving the database
write_verilog $::env(SCAN_NETLIST)
puts "scan_shift: wrote $::env(SCAN_NETLIST)"

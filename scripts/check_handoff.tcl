# Hand-off timing session

# Times one mode at one corner (CHECK_CORNER) and prints the worst setup
# and hold slack overall, in each path group and through each port. CHECK_FROM=final reads the
# final database, its SPEF and the committed constraints, as the flow
# times them. CHECK_FROM=handoff reads only the kit's views and the
# hand-off files: the netlist, the SPEF, the stand-alone SDC and the
# partition's Liberty and LEF. scripts/check_handoff.py compares the two.

set corner $::env(CHECK_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source [file join [file dirname [info script]] parasitics.tcl]

# The kit's RVT libraries differ in a few arcs between corners (STA-1111)
suppress_message STA 1111

# Read every threshold flavour of the kit's cells and the RAM at this corner
define_corners $corner
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
foreach lib $::env(CHECK_BLOCK_LIBS) {
  read_liberty $lib
}

# Read the design: the final database, or the netlist on the kit's abstracts
if {$::env(CHECK_FROM) eq "final"} {
  read_db $::env(CHECK_ODB)
  set ::clock_tree_built 1
} else {
  set lef_dir $::env(PLATFORM_DIR)/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $lef_dir/fakeram_256x64.lef
  foreach lef $::env(CHECK_BLOCK_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design $::env(CHECK_TOP)
}
read_spef $::env(CHECK_SPEF)
puts "annotation [unannotated_nets $::env(CHECK_ANNOTATION)]"
read_sdc $::env(CHECK_SDC)

# Report the worst slack of each path group, path delays as one group
foreach side {max min} {
  puts [format "figure %s all %.3f" $side [sta::worst_slack -$side]]
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set clock [$end target_clk]
    if {[$end is_path_delay]} {
      set group path_delays
    } elseif {$clock eq "NULL"} {
      set group unclocked
    } else {
      set group [get_name $clock]
    }
    puts [format "figure %s %s %.3f %s" $side $group [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]]]
  }
}

# Report the worst slack of the paths through each port that reaches a cell
set block [ord::get_db_block]
foreach port [get_ports *] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} {
    continue
  }
  foreach side {max min} {
    puts [format "port %s %s %s" $side [get_full_name $port] [get_property $port slack_$side]]
  }
}
puts "figures done"

# Hold buffer timing at one corner

# Reads one level at one corner and mode and prints its standard-cell area
# and, for each hold buffer, its area, delay, hold slack and the hold buffer
# that drives it, as "DATA" lines for scripts/hold_buffers.py.
#
# MEASURE_INPUT       database, or DEF read on the LEFs in MEASURE_LEFS
# MEASURE_CORNER      SS, TT or FF
# MEASURE_VTS         threshold voltages of the kit's Liberty to read
# MEASURE_LIBS        further Liberty files of this corner (RAMs, partitions)
# MEASURE_SDC         the mode's constraints
# MEASURE_SPEF        parasitics of this corner, or empty to estimate them from placement
# MEASURE_ANNOTATION  file for the parasitics annotation report

set corner $::env(MEASURE_CORNER)
suppress_message STA 1212
source [file join [file dirname [info script]] parasitics.tcl]

# Read the kit's Liberty at this corner, and the other views
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt $::env(MEASURE_VTS) {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach lib $::env(MEASURE_LIBS) {
  read_liberty $lib
}

# Read the level
set input $::env(MEASURE_INPUT)
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  foreach lef $::env(MEASURE_LEFS) {
    read_lef $lef
  }
  read_def $input
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the constraints with the clocks propagated
set ::clock_tree_built 1
read_sdc $::env(MEASURE_SDC)

# Read or estimate the parasitics
if {$::env(MEASURE_SPEF) ne ""} {
  read_spef $::env(MEASURE_SPEF)
  puts "DATA parasitics spef"
  puts "DATA annotation [unannotated_nets $::env(MEASURE_ANNOTATION)]"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "DATA parasitics placement"
}

# Time the level before reading arrivals from it
puts "DATA worst_hold_slack [sta::worst_slack_cmd min]"

# Return the earliest arrival at a pin, in ps, or "none"
proc earliest_arrival {pin} {
  set earliest none
  foreach edge {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge min]
    if {$path ne "NULL" && $path ne ""} {
      set arrival [expr {[$path arrival] * 1e12}]
      if {$earliest eq "none" || $arrival < $earliest} {
        set earliest $arrival
      }
    }
  }
  return $earliest
}

# Sum the standard cells' area, without taps, fillers, decaps and macros
set hold_name {(^|/)(hold[0-9]+|[a-z_]+_(delay|hold)_[0-9]+_[0-9]+)$}
set cell_area 0.0
set hold_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]

  # Keep the hold buffers: repair_timing's, named hold<number> in their
  # module, and the flow's removal, port and output hold repairs, named
  # NAME_delay_R_I and NAME_hold_R_I
  if {[regexp $hold_name [$inst getName]]} {
    lappend hold_buffers $inst $area
  }
}
puts [format "DATA cell_area %.4f" $cell_area]

# Print each hold buffer's delay as timed, its hold slack and its driver
foreach {inst area} $hold_buffers {
  set name [$inst getName]
  set input_pin [sta::find_pin $name/A]
  set output_pin [sta::find_pin $name/Y]
  if {$input_pin eq "NULL" || $output_pin eq "NULL"} {
    error "hold buffer $name has no pins A and Y"
  }
  set input_arrival [earliest_arrival $input_pin]
  set output_arrival [earliest_arrival $output_pin]
  if {$input_arrival eq "none" || $output_arrival eq "none"} {
    set delay none
  } else {
    set delay [format %.3f [expr {$output_arrival - $input_arrival}]]
  }
  set slack [get_property $output_pin slack_min]
  set driver -
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [regexp $hold_name [[$iterm getInst] getName]]} {
      set driver [[$iterm getInst] getName]
    }
  }
  puts [format "DATA hold %s %s %.4f %s %s %s" $name [[$inst getMaster] getName] $area $delay $slack $driver]
}
puts "DATA done"

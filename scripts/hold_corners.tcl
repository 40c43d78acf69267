# Hold repair at one corner

# Runs in one of two ways, chosen by HOLD_ACTION, for scripts/hold_corners.py.
#
# tree    Runs the level's tree stage (HOLD_STAGE) on its placed database
#         with the stage's own settings in the environment, and stops it
#         at its hold repair. Saves the database as it stands there
#         (HOLD_TREE_DB), and writes the repair's arguments and the clock
#         wire settings of the session to HOLD_SETTINGS. Then runs the
#         stage's hold repair in the stage's own session and counts what
#         it inserted, and stops there.
# count   Counts the hold buffers in the database HOLD_FLOW_DB, such as the
#         flow's own output of the tree stage.
# repair  Reads that database with the Liberty of the corners in
#         HOLD_CORNERS only (SS, TT or FF, or several), replays the
#         settings, runs the stage's hold repair and prints what it
#         inserted as "DATA" lines.
#
# The repair session reads:
# PROJECT_ROOT, LEVEL_FLOW  the flow whose layout settings apply
# HOLD_TREE_DB              the database before hold repair, or a DEF read
#                           on the LEFs in HOLD_LEFS
# HOLD_SETTINGS             the repair's arguments and clock wire settings
# HOLD_CORNERS              corners to load
# HOLD_VTS                  threshold voltages of the kit's Liberty
# HOLD_LIBS                 further Liberty files, as CORNER FILE pairs
# HOLD_SDC                  the functional constraints
# DONT_USE_CELLS            cells that repair may not use

set hold_name {(^|/)(hold[0-9]+|[a-z_]+_(delay|hold)_[0-9]+_[0-9]+)$}

# Return the hold buffers' names and the standard-cell area
proc hold_census {} {
  global hold_name
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set names [dict create]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp $hold_name [$inst getName]]} {
      dict set names [$inst getName] $area
    }
  }
  return [list $names $cell_area]
}

if {$::env(HOLD_ACTION) eq "tree"} {
  # Record the clock wire settings, which the database does not keep
  set settings [open $::env(HOLD_SETTINGS) w]
  rename ::set_wire_rc ::stage_set_wire_rc
  proc ::set_wire_rc {args} {
    puts $::settings [list set_wire_rc {*}$args]
    flush $::settings
    ::stage_set_wire_rc {*}$args
  }

  # Stop the stage at its hold repair, and save the database there
  rename ::repair_timing ::stage_repair_timing
  proc ::repair_timing {args} {
    if {"-hold" ni $args} {
      return [::stage_repair_timing {*}$args]
    }
    puts $::settings [list repair_timing {*}$args]
    close $::settings
    lassign [hold_census] before cell_area
    puts "DATA tree_hold_buffers [dict size $before]"
    write_db $::env(HOLD_TREE_DB)
    puts "DATA tree_saved"

    # Repair as the stage does, and count
    ::stage_repair_timing {*}$args
    lassign [hold_census] after cell_area
    set added 0
    set added_area 0.0
    dict for {name area} $after {
      if {![dict exists $before $name]} {
        incr added
        set added_area [expr {$added_area + $area}]
      }
    }
    puts [format "DATA tree_repaired %d %.4f %.4f %.3f %.3f" $added $added_area $cell_area \
      [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}]]
    exit 0
  }
  source $::env(HOLD_STAGE)
  error "the stage $::env(HOLD_STAGE) ended without a hold repair"
}

if {$::env(HOLD_ACTION) eq "count"} {
  read_db $::env(HOLD_FLOW_DB)
  lassign [hold_census] names cell_area
  puts "DATA flow_hold_buffers [dict size $names]"
  exit 0
}

if {$::env(HOLD_ACTION) ne "repair"} {
  error "HOLD_ACTION is $::env(HOLD_ACTION), not tree, count or repair"
}

# Read the Liberty of the chosen corners only
suppress_message STA 1212
suppress_message STA 1111
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set corners $::env(HOLD_CORNERS)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set libs {}
  foreach vt $::env(HOLD_VTS) {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach {lib_corner lib} $::env(HOLD_LIBS) {
    if {$lib_corner eq $corner} {
      lappend libs $lib
    }
  }
  foreach lib $libs {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}

# Read the level as it stood before hold repair
source $::env(PROJECT_ROOT)/$::env(LEVEL_FLOW)/layout.tcl
if {[file extension $::env(HOLD_TREE_DB)] eq ".odb"} {
  read_db $::env(HOLD_TREE_DB)
  set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
} else {
  foreach lef $::env(HOLD_LEFS) {
    read_lef $lef
  }
  read_def $::env(HOLD_TREE_DB)
}

# Read the constraints with the tree built and scan_en free, as the stage does
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
if {[llength [get_ports -quiet scan_en]]} {
  unset_case_analysis [get_ports scan_en]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Replay the stage's clock wire settings, and take its repair's arguments
set repair {}
set settings [open $::env(HOLD_SETTINGS)]
foreach line [split [read $settings] \n] {
  switch -- [lindex $line 0] {
    set_wire_rc { eval $line }
    repair_timing { set repair [lrange $line 1 end] }
    "" {}
    default { error "unknown setting: $line" }
  }
}
close $settings
if {$repair eq ""} {
  error "$::env(HOLD_SETTINGS) gives no hold repair"
}
estimate_parasitics -placement

# Count, repair, count again
lassign [hold_census] before cell_area
puts [format "DATA before %d %.4f %.3f" [dict size $before] $cell_area [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts "DATA repair $repair"
repair_timing {*}$repair
lassign [hold_census] after cell_area
set added 0
set added_area 0.0
dict for {name area} $after {
  if {![dict exists $before $name]} {
    incr added
    set added_area [expr {$added_area + $area}]
  }
}
puts [format "DATA after %d %.4f %.4f %.3f %.3f" $added $added_area $cell_area \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts "DATA done"

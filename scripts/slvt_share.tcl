# SLVT share count

# Reads one level and prints its standard cells by threshold voltage, one
# "DATA" line for each, for scripts/slvt_share.py. MEASURE_INPUT names a
# database, or a DEF that is read on the LEFs in MEASURE_LEFS.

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
puts "DATA level [$block getName]"

# Count the standard cells by the suffix of their master's name.
# Taps, fillers and decaps carry no logic and are left out.
array set count {SL 0 L 0 R 0 SRAM 0}
set blocks 0
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr blocks
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr physical
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R|SRAM)$} [$master getName] -> flavour]} {
    incr count($flavour)
  } else {
    puts "DATA unknown [$master getName] [$inst getName]"
  }
}

# Print the counts
foreach flavour {SL L R SRAM} {
  puts "DATA cells $flavour $count($flavour)"
}
puts "DATA blocks $blocks"
puts "DATA physical $physical"
puts "DATA done"

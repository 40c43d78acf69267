# Chirp merger row fill

# Fill every empty site of the rows with decap and filler cells of each
# threshold voltage in use, then join them to the supplies
proc fill_rows {} {
  set fill_cells {}
  foreach vt $::env(ASAP7_USE_VT) {
    set tag [string map {VT ""} $vt]
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${name}_ASAP7_75t_$tag
    }
  }
  filler_placement $fill_cells
  check_placement -verbose
  source $::env(PROJECT_ROOT)/flow/common/connect_supplies.tcl
}

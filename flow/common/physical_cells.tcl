# Physical-only cells

# Return the masters of fill, decap and tap cells, which have no logic
proc physical_only_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

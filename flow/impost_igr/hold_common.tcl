source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

# endpoint group of a pin, by the cell behind it
proc endpoint_group { inst_name pin_name master } {
  if { $master eq "" } {
    return port
  }
  if { [$master isBlock] } {
    return [expr { [string match fake* [$master getName]] ? "macro" : "partition" }]
  }
  set cell [$master getName]
  if { [string match ICG* $cell] } {
    return [expr { $pin_name in {ENA SE} ? "clock_gate" : "register" }]
  }
  if { [string match SDF* $cell] && $pin_name eq "SI" } {
    return scan
  }
  if { [regexp {\.stage1(\\?\[|\$|$)} $inst_name] && $pin_name eq "D" } {
    return synchronizer
  }
  return register
}

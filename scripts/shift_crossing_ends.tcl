# sta -no_init -exit scripts/shift_crossing_ends.tcl, with TOP_NETLIST and LANE_LIB (and FLOW_HOME) in the environment
#
# The top's shift constraints give the D inputs of its crossings' first stages and of the core's
# configuration word no hold check, on the ground that each is a scan flop, which loads its scan input
# in shift mode. This check finds every register that those patterns name in the top's netlist and fails
# unless each pin is the D pin of a scan flop (SCAN_CELLS, default SDFH*), or if a pattern finds nothing.
# The patterns are read from the shift constraints (SHIFT_SDC), so that the check follows them.

source [file join [file dirname [file normalize [info script]]] sta_common.tcl]

read_slow_libraries [setting LANE_LIB]
read_verilog [setting TOP_NETLIST]
link_design [setting TOP_MODULE impost_igr]

# the patterns of the crossings' exception, as the shift constraints write them
set sdc [setting SHIFT_SDC constraints/impost_igr.shift.sdc]
set channel [open $sdc]
set text [read $channel]
close $channel
if {![regexp {set crossing_ends \[get_pins \{([^\}]*)\}\]} $text -> patterns]} {
  puts "shift crossing ends: FAIL (no 'set crossing_ends \[get_pins {...}\]' in $sdc)"
  exit 1
}
set scan_cells [setting SCAN_CELLS SDFH*]
set wrong 0
set total 0
foreach pattern $patterns {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} {
    puts "no pin matches $pattern"
    incr wrong
    continue
  }
  set kinds [dict create]
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    dict incr kinds $ref
    incr total
    if {![string match $scan_cells $ref]} {
      puts "not a scan flop: [get_full_name $pin] ($ref)"
      incr wrong
    }
  }
  puts "shift crossing ends: $pattern [llength $pins] ([dict keys $kinds])"
}
if {$wrong} {
  puts "shift crossing ends: FAIL ($wrong of $total)"
  exit 1
}
puts "shift crossing ends: PASS ($total pins)"

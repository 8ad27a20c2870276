set block [ord::get_db_block]
set core [$block getCoreArea]
set row [[lindex [$block getRows] 0] getSite]
set margin_y [expr { 4 * [$row getHeight] }]
set margin_x [expr { 20 * [$row getWidth] }]

# a cell beside the middle of a port's pin, inside the core
proc place_at_pin { inst port margin_x margin_y } {
  set core [[ord::get_db_block] getCoreArea]
  set box [[lindex [$port getBPins] 0] getBBox]
  set master [$inst getMaster]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2 }]
  set x [expr { max([$core xMin] + $margin_x, min([$core xMax] - $margin_x - [$master getWidth], $x)) }]
  set y [expr { max([$core yMin] + $margin_y, min([$core yMax] - $margin_y - [$master getHeight], $y)) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# each test mux beside its clock pin, so that the tree starts there and not where global
# placement drew the mux between the clock pin and the scan_clk pin
foreach port_name {core_clk hclk} {
  set port [$block findBTerm $port_name]
  set muxes [lsort -unique [lmap iterm [[$port getNet] getITerms] { [$iterm getInst] getName }]]
  if { [llength $muxes] != 1 } {
    utl::error FLW 751 "$port_name should reach one clock mux, found: $muxes"
  }
  place_at_pin [$block findInst [lindex $muxes 0]] $port $margin_x $margin_y
  utl::info FLW 752 "clock mux [lindex $muxes 0] placed beside $port_name"
}

# memory clock pins come off the net, so that the builder does not give them a tree of their own
# ahead of the registers; post_cts.tcl hangs them on the register tree
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { set pins {clk} }
    fakeregfile_32x46 { set pins {wclk rclk} }
    default { continue }
  }
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    lappend ::memory_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 753 "[llength $::memory_clock_pins] memory clock pins taken off their nets"

detailed_placement
estimate_parasitics -placement

# the lane clock mux sits beside the lane_clk pin, so the tree starts at the south edge and not
# beside the scan pins, where global placement drew it
set block [ord::get_db_block]
set lane_pin [$block findBTerm lane_clk]
set lane_net [$lane_pin getNet]
set muxes [lsort -unique [lmap iterm [$lane_net getITerms] { [$iterm getInst] getName }]]
if {[llength $muxes] != 1} {
  error "lane_clk should reach one clock mux, found: $muxes"
}
set mux [$block findInst [lindex $muxes 0]]

set pin_box [lindex [[lindex [$lane_pin getBPins] 0] getBoxes] 0]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$mux getMaster] getWidth] / 2}]
set y [expr {[$core yMin] + 2 * [$site getHeight]}]
$mux setLocation $x $y
$mux setPlacementStatus PLACED
puts "clock mux [$mux getName] moved to ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"

detailed_placement
estimate_parasitics -placement

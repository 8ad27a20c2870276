source $::env(PROJECT_ROOT)/flow/igr_lane/stage_report.tcl

# The tree starts at the lane clock mux, so its two clock ports still lack the buffer that every port
# needs; scan_clk is held low in functional mode, so the repairs did not buffer it either.
set block [ord::get_db_block]
foreach port {lane_clk scan_clk} {
  set port_net [[$block findBTerm $port] getNet]
  insert_buffer -net $port -buffer_cell BUFx6f_ASAP7_75t_L -buffer_name ${port}_buf -net_name ${port}_buffered
  set buffer [[lindex [$port_net getITerms] 0] getInst]
  set mux_pin [lsearch -inline -not [[[$buffer findITerm Y] getNet] getITerms] [$buffer findITerm Y]]
  lassign [[$mux_pin getInst] getLocation] x y
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth]}] $y
  $buffer setPlacementStatus PLACED
}
detailed_placement

# port delays count from the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(LANE_FLOW_SDC)
source $::env(PROJECT_ROOT)/flow/igr_lane/shift_merge.sdc
estimate_parasitics -placement

# in shift mode both trees carry scan_clk, so the core tree is delayed at its root to the lane tree's
# mean arrival: outputs and crossings then need no hold buffers there that would cost functional setup
proc mean_arrival {clock} {
  lindex [stage_latency slow [get_clocks $clock]] 2
}
set count 0
while {[mean_arrival lane_clk] - [mean_arrival core_clk] > 20.0 && $count < 8} {
  incr count
  insert_buffer -net core_clk -buffer_cell BUFx4_ASAP7_75t_R -buffer_name core_clk_delay -net_name core_clk_delayed
  detailed_placement
  estimate_parasitics -placement
}
puts [format "core tree delayed by %d buffers: mean arrival %.1f ps, lane tree %.1f ps" \
  $count [mean_arrival core_clk] [mean_arrival lane_clk]]

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

stage_report cts

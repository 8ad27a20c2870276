# times in ps

# shift mode joined to the layout's constraints once the tree is built, so that the repairs after it
# see the shift paths: test_mode is left free, and the clock muxes pass scan_clk as well
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_clk]
create_clock -name scan_clk -period 10000.0 -add [get_ports scan_clk]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]
# the functional clocks and scan_clk never run together
set_clock_groups -physically_exclusive -group [get_clocks {lane*_clk core_clk hclk}] -group [get_clocks scan_clk]

# ports against scan_clk, as in the shift constraints; the resets and the lane inputs keep their
# functional bounds, since the lane inputs reach only scan flops in the partitions and are captured
# by nothing in shift mode
set scan [at_mean_arrival scan_clk]
set shift_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni {scan_clk test_mode scan_en core_rst_n hresetn core_clk hclk} && ![string match lane*_rst_n $name]
      && ![string match lane*_clk $name] && ![string match lane*_data* $name] && ![string match lane*_valid $name]} {
    lappend shift_inputs $port
  }
}
set_input_delay {*}$scan -max 2000.0 -add_delay $shift_inputs
set_input_delay {*}$scan -min 0.0 -add_delay $shift_inputs
set_output_delay {*}$scan -max 2000.0 -add_delay [all_outputs]
set_output_delay {*}$scan -min 0.0 -add_delay [all_outputs]

# the crossings' first stages take their scan input in shift mode
set crossing_ends [get_pins {u_count_read.g_lane*.u_sync_*.stage1*/D u_count_read.g_unit*.u_sync_*.stage1*/D
  u_regs.u_sync_status.stage1*/D u_regs.u_send.u_sync.stage1*/D u_core_cfg.u_recv.u_sync.stage1*/D
  u_core_cfg.u_recv.cfg*/D}]
set_false_path -hold -from [get_clocks scan_clk] -to $crossing_ends


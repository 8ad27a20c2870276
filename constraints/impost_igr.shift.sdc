# times in ps, capacitance in fF

# clocks
# in shift mode every tree, the partitions' included, is fed from scan_clk through its clock mux
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]

set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]

# shift mode: every clock mux selects scan_clk
set_case_analysis 1 [get_ports test_mode]
# scan enable high, every scan flop takes its SI input
set_case_analysis 1 [get_ports scan_en]
# the functional clocks are held low in shift mode, as the partitions' views expect of their lane_clk pins
set_case_analysis 0 [get_ports {lane*_clk core_clk hclk}]

# on-chip variation, 10% on the memories, which have a typical view alone
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set memories [get_lib_cells {*/fakeram7_64x256 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# every port but the clocks, the test pins, the resets and the lane inputs, against scan_clk
set shift_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni {scan_clk test_mode scan_en core_rst_n hresetn core_clk hclk} && ![string match lane*_rst_n $name]
      && ![string match lane*_clk $name] && ![string match lane*_data* $name] && ![string match lane*_valid $name]} {
    lappend shift_inputs $port
  }
}
set_input_delay {*}$scan -max 2000.0 $shift_inputs
set_input_delay {*}$scan -min 0.0 $shift_inputs
set_output_delay {*}$scan -max 2000.0 [all_outputs]
set_output_delay {*}$scan -min 0.0 [all_outputs]

# resets
# core_rst_n and hresetn are asynchronous and reach only the top's reset synchronizers and the partitions
set_max_delay 800.0 -ignore_clock_latency -from [get_ports {core_rst_n hresetn}]
# the partitions synchronize lane<i>_rst_n and core_rst_n inside, so their reset pins end these paths
set_max_delay 800.0 -ignore_clock_latency -to [get_pins {u_lane*/lane_rst_n u_lane*/core_rst_n}]
# no hold check on the asynchronous resets, whose release the synchronizers time
set_false_path -hold -from [get_ports {lane*_rst_n core_rst_n hresetn}]

# crossings
# The functional crossings' first synchronizer stages and the configuration word are scan flops,
# and scan_en holds their scan mux on the scan input in this mode, so their D inputs capture
# nothing. Their trees take scan_clk from different muxes, so these D inputs get no hold check.
set crossing_ends [get_pins {u_count_read.g_lane*.u_sync_*.stage1*/D u_count_read.g_unit*.u_sync_*.stage1*/D
  u_regs.u_sync_status.stage1*/D u_regs.u_send.u_sync.stage1*/D u_core_cfg.u_recv.u_sync.stage1*/D
  u_core_cfg.u_recv.cfg*/D}]
set_false_path -hold -to $crossing_ends

# lane inputs
# lane<i>_data and lane<i>_valid reach only the partitions' lane-side input registers, which are scan
# flops (scripts/shift_input_ends.tcl lists every endpoint of these pins in the partition's netlist and
# fails on any that is not the D pin of a scan flop). scan_en holds their scan mux on the scan input in
# this mode, so these inputs are captured nowhere. They are bounded here as asynchronous inputs, with
# no input delay and no hold check, as the resets are.
set_max_delay 800.0 -ignore_clock_latency -from [get_ports {lane*_data[*] lane*_valid}]
set_false_path -hold -from [get_ports {lane*_data[*] lane*_valid}]

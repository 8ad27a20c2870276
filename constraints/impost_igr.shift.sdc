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

# every port but scan_clk and the test pins, against scan_clk
# the functional clocks only reach their clock muxes, which test_mode holds on scan_clk,
# so they are timed as plain inputs of this mode
set shift_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni {scan_clk test_mode scan_en}} {
    lappend shift_inputs $port
  }
}
set_input_delay {*}$scan -max 2000.0 $shift_inputs
set_input_delay {*}$scan -min 0.0 $shift_inputs
# the functional clocks' only paths end in clock gating checks at the muxes that test_mode holds
# on scan_clk
set_false_path -from [get_ports {lane*_clk core_clk hclk}]
set_output_delay {*}$scan -max 2000.0 [all_outputs]
set_output_delay {*}$scan -min 0.0 [all_outputs]

# the partitions' reset pins have no check in their views, so these paths end at them
set_max_delay 2000.0 -to [get_pins {u_lane*/lane_rst_n u_lane*/core_rst_n}]

# times in ps, capacitance in fF

# clocks
# in shift mode the top's core clock mux passes scan_clk to core_clk, so the clock has both pins as sources
create_clock -name scan_clk -period 10000.0 [get_ports {scan_clk core_clk}]

set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]

# shift mode: the lane clock mux selects scan_clk
set_case_analysis 1 [get_ports test_mode]
# scan enable high, every scan flop takes its SI input
set_case_analysis 1 [get_ports scan_en]
# lane_clk is held low in shift mode
set_case_analysis 0 [get_ports lane_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# every port but the clocks, against scan_clk
# the top's 2.0 ns outside and up to 200 ps of its own wiring between port and pin
set shift_inputs [get_ports {lane_rst_n core_rst_n lane_data[*] lane_valid cfg_valid cfg_lane_enable cfg_am_spacing[*] scan_in[*]}]
set_input_delay {*}$scan -max 2200.0 $shift_inputs
set_input_delay {*}$scan -min 0.0 $shift_inputs
set_output_delay {*}$scan -max 2200.0 [all_outputs]
set_output_delay {*}$scan -min 0.0 [all_outputs]

# times in ps

# shift mode merged into the layout's constraints once the tree is built, so that repairs after it
# see the shift paths: test_mode is left free, the lane clock mux passes scan_clk too, and scan_clk
# also arrives on core_clk, as the top's core clock mux gives it in shift mode
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_clk]
create_clock -name scan_clk -period 10000.0 -add [get_ports {scan_clk core_clk}]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]
# the functional clocks and scan_clk never run together
set_clock_groups -physically_exclusive -group {lane_clk core_clk} -group scan_clk

# the resets are left out: the functional 800 ps bound on them would take in the 2.2 ns of shift
# mode, and their removal in shift mode is repaired on the routed partition
set scan [at_mean_arrival scan_clk]
set shift_inputs [get_ports {lane_data[*] lane_valid cfg_* scan_in[*]}]
set_input_delay {*}$scan -max 2200.0 -add_delay $shift_inputs
set_input_delay {*}$scan -min 0.0 -add_delay $shift_inputs
set_output_delay {*}$scan -max 2200.0 -add_delay [all_outputs]
set_output_delay {*}$scan -min 0.0 -add_delay [all_outputs]

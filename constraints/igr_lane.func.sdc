# times in ps, capacitance in fF

# clocks
create_clock -name lane_clk -period 1204.5 [get_ports lane_clk]
create_clock -name core_clk -period 1000.0 [get_ports core_clk]

set_clock_uncertainty -setup 36.2 [get_clocks lane_clk]
set_clock_uncertainty -hold 8.0 [get_clocks lane_clk]
set_clock_uncertainty -setup 30.0 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# functional mode, in which the lane clock mux selects lane_clk
set_case_analysis 0 [get_ports test_mode]
# scan enable low in functional mode
set_case_analysis 0 [get_ports scan_en]
# scan_clk is held low in functional mode; as an input with a delay, its path through the lane
# clock mux's consensus term would reach every lane register's clock pin as data
set_case_analysis 0 [get_ports scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set lane [at_mean_arrival lane_clk]
set core [at_mean_arrival core_clk]

# lane interface, south edge
# the top's 480 ps outside, then its port buffer and a short wire to the south edge
set_input_delay {*}$lane -max 550.0 [get_ports {lane_data[*] lane_valid}]
# The top has no lane register of its own and times these pins from the ideal edge of its lane
# clock, so hold is met here from that edge as well, at the fast corner where it binds: the minimum
# counts back from the mean arrival to the edge. The delay cells then sit inside the partition and
# not in the top's narrow strip under it.
set_input_delay {*}$lane -min [expr {-[mean_clock_arrival lane_clk fast]}] [get_ports {lane_data[*] lane_valid}]

# core interface, north edge
# clock-to-output of the top's configuration copy and up to 450 um of buffered wire
set_input_delay {*}$core -max 450.0 [get_ports {cfg_valid cfg_lane_enable cfg_am_spacing[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {cfg_valid cfg_lane_enable cfg_am_spacing[*]}]
# 650 ps for the top's wire to the deskew register files and their setup
set_output_delay {*}$core -max 650.0 [get_ports {lane_word[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {lane_word[*]}]
# leaves the top 430 ps of its 800 ps crossing bound to the hclk synchronizers
set_output_delay {*}$core -max 700.0 [get_ports {stat_block_lock stat_am_lock}]
set_output_delay {*}$core -min 0.0 [get_ports {stat_block_lock stat_am_lock}]

# counter outputs, lane domain
# Gray launch flops sit at their pins, and the rest of the top's 800 ps bound is its wire
set_output_delay {*}$lane -max 900.0 [get_ports {cnt_*_gray[*]}]
set_output_delay {*}$lane -min 0.0 [get_ports {cnt_*_gray[*]}]

# scan ports, timed with the domain of their chain
# chains 0 and 1 hang on the lane tree and chains 2 and 3 on the core tree, fed by plain top-level wires
set_input_delay {*}$lane -max 550.0 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$lane -min 0.0 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$core -max 450.0 [get_ports {scan_in[2] scan_in[3]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[2] scan_in[3]}]
set_output_delay {*}$lane -max 700.0 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$lane -min 0.0 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$core -max 700.0 [get_ports {scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[2] scan_out[3]}]

# resets
# lane_rst_n and core_rst_n are asynchronous and reach only reset synchronizers, in their own
# domain and, for the elastic buffer, in the other one
set_max_delay 800.0 -ignore_clock_latency -from [get_ports {lane_rst_n core_rst_n}]
# no hold check on the asynchronous resets, whose release the synchronizers time
set_false_path -hold -from [get_ports {lane_rst_n core_rst_n}]

# crossings, lane to core
set to_core [get_pins {u_elastic.u_write_sync.stage1*/D u_elastic.read_word*/D u_elastic.read_flags*/D u_elastic.read_valid*/D
  u_elastic.u_beat_sync.stage1*/D u_stat_sync.stage1*/D u_cfg_send.u_sync.stage1*/D}]
# elastic write pointer (Gray), the buffer words that it qualifies with their epoch bits, the lane
# beat, lock status and the handshake's ack and pull, each into a first synchronizer stage but the words
set_max_delay 800.0 -ignore_clock_latency -from [get_clocks lane_clk] -to $to_core
# no hold check across the asynchronous lane and core clocks
set_false_path -hold -from [get_clocks lane_clk] -to $to_core

# crossings, core to lane
set to_lane [get_pins {u_elastic.u_read_sync.stage1*/D u_elastic.u_flush_sync.stage1*/D u_cfg_recv.u_sync.stage1*/D u_cfg_recv.cfg*/D}]
# elastic read pointer (Gray), the flush epoch, the handshake's req and the configuration word that it qualifies
set_max_delay 800.0 -ignore_clock_latency -from [get_clocks core_clk] -to $to_lane
# no hold check across the asynchronous core and lane clocks
set_false_path -hold -from [get_clocks core_clk] -to $to_lane

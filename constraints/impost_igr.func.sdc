# times in ps, capacitance in fF

# clocks
foreach lane {0 1 2 3 4 5 6 7} {
  create_clock -name lane${lane}_clk -period 1204.5 [get_ports lane${lane}_clk]
}
create_clock -name core_clk -period 1000.0 [get_ports core_clk]
create_clock -name hclk -period 4000.0 [get_ports hclk]

set lane_clocks [get_clocks {lane*_clk}]
set_clock_uncertainty -setup 36.2 $lane_clocks
set_clock_uncertainty -hold 8.0 $lane_clocks
set_clock_uncertainty -setup 30.0 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]
set_clock_uncertainty -setup 120.0 [get_clocks hclk]
set_clock_uncertainty -hold 8.0 [get_clocks hclk]

# functional mode, in which the core and hclk muxes and each partition's lane mux pass their own clock
set_case_analysis 0 [get_ports test_mode]
# scan enable low in functional mode
set_case_analysis 0 [get_ports scan_en]
# scan_clk is held low in functional mode, as the partitions' views expect of their scan_clk pins
set_case_analysis 0 [get_ports scan_clk]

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
set core [at_mean_arrival core_clk]
set ahb [at_mean_arrival hclk]

# lane interfaces
foreach lane {0 1 2 3 4 5 6 7} {
  set ports [get_ports "lane${lane}_data[*] lane${lane}_valid"]
  set_input_delay {*}[at_mean_arrival lane${lane}_clk] -max 480.0 $ports
  set_input_delay {*}[at_mean_arrival lane${lane}_clk] -min 0.0 $ports
}

# output streams
set_input_delay {*}$core -max 450.0 [get_ports {out0_ready out1_ready}]
set_input_delay {*}$core -min 0.0 [get_ports {out0_ready out1_ready}]
set streams [get_ports {out0_* out1_*} -filter "direction == output"]
set_output_delay {*}$core -max 500.0 $streams
set_output_delay {*}$core -min 0.0 $streams

# AHB-Lite
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*] hready}]
set_input_delay {*}$ahb -max 2000.0 $ahb_inputs
set_input_delay {*}$ahb -min 0.0 $ahb_inputs
set_output_delay {*}$ahb -max 2000.0 [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$ahb -min 0.0 [get_ports {hrdata[*] hreadyout hresp}]

# scan ports, timed with the domain of their chain
foreach lane {0 1 2 3 4 5 6 7} {
  set lane_scan [at_mean_arrival lane${lane}_clk]
  set first [expr {4 * $lane}]
  set lane_in [get_ports "scan_in[$first] scan_in[[expr {$first + 1}]]"]
  set lane_out [get_ports "scan_out[$first] scan_out[[expr {$first + 1}]]"]
  set core_in [get_ports "scan_in[[expr {$first + 2}]] scan_in[[expr {$first + 3}]]"]
  set core_out [get_ports "scan_out[[expr {$first + 2}]] scan_out[[expr {$first + 3}]]"]
  set_input_delay {*}$lane_scan -max 480.0 $lane_in
  set_input_delay {*}$lane_scan -min 0.0 $lane_in
  set_output_delay {*}$lane_scan -max 500.0 $lane_out
  set_output_delay {*}$lane_scan -min 0.0 $lane_out
  set_input_delay {*}$core -max 450.0 $core_in
  set_input_delay {*}$core -min 0.0 $core_in
  set_output_delay {*}$core -max 500.0 $core_out
  set_output_delay {*}$core -min 0.0 $core_out
}
set top_core_in [get_ports {scan_in[32] scan_in[33] scan_in[34] scan_in[35] scan_in[36] scan_in[37]}]
set top_core_out [get_ports {scan_out[32] scan_out[33] scan_out[34] scan_out[35] scan_out[36] scan_out[37]}]
set_input_delay {*}$core -max 450.0 $top_core_in
set_input_delay {*}$core -min 0.0 $top_core_in
set_output_delay {*}$core -max 500.0 $top_core_out
set_output_delay {*}$core -min 0.0 $top_core_out
set_input_delay {*}$ahb -max 2000.0 [get_ports {scan_in[38] scan_in[39]}]
set_input_delay {*}$ahb -min 0.0 [get_ports {scan_in[38] scan_in[39]}]
set_output_delay {*}$ahb -max 2000.0 [get_ports {scan_out[38] scan_out[39]}]
set_output_delay {*}$ahb -min 0.0 [get_ports {scan_out[38] scan_out[39]}]
# scan_en is held low in this mode, so no scan flop takes its scan input and the scan
# outputs carry no functional data; the chains are timed in shift mode
set functional_clocks [get_clocks {lane*_clk core_clk hclk}]
set_false_path -from [get_ports scan_in*] -to $functional_clocks
set_false_path -from $functional_clocks -to [get_ports scan_out*]

# resets
# core_rst_n and hresetn are asynchronous and reach only the top's reset synchronizers and the partitions
set_max_delay 800.0 -ignore_clock_latency -from [get_ports {core_rst_n hresetn}]
# the partitions synchronize lane<i>_rst_n and core_rst_n inside, so their reset pins end these paths
set_max_delay 800.0 -ignore_clock_latency -to [get_pins {u_lane*/lane_rst_n u_lane*/core_rst_n}]
# no hold check on the asynchronous resets, whose release the synchronizers time
set_false_path -hold -from [get_ports {lane*_rst_n core_rst_n hresetn}]

# crossings, lanes to hclk
set lane_counters [get_pins {u_count_read.g_lane*.u_sync_*.stage1*/D}]
# Gray error counters of the partitions into their hclk synchronizers
set_max_delay 800.0 -ignore_clock_latency -from $lane_clocks -to $lane_counters
# no hold check across the asynchronous lane clocks and hclk
set_false_path -hold -from $lane_clocks -to $lane_counters

# crossings, core to hclk
set to_ahb [get_pins {u_count_read.g_unit*.u_sync_*.stage1*/D u_regs.u_sync_status.stage1*/D u_regs.u_send.u_sync.stage1*/D}]
# Gray port-unit counters, lock and datapath status, and the handshake's ack and pull,
# each into a first synchronizer stage in hclk
set_max_delay 800.0 -ignore_clock_latency -from [get_clocks core_clk] -to $to_ahb
# no hold check across the asynchronous core clock and hclk
set_false_path -hold -from [get_clocks core_clk] -to $to_ahb

# crossings, hclk to core
set to_core [get_pins {u_core_cfg.u_recv.u_sync.stage1*/D u_core_cfg.u_recv.cfg*/D}]
# the handshake's req and the configuration word that it qualifies
set_max_delay 800.0 -ignore_clock_latency -from [get_clocks hclk] -to $to_core
# no hold check across the asynchronous hclk and core clock
set_false_path -hold -from [get_clocks hclk] -to $to_core

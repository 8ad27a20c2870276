# sta -no_init -exit scripts/shift_input_ends.tcl, with LANE_NETLIST (and FLOW_HOME) in the environment
#
# Every endpoint that the partition's lane inputs (lane_data, lane_valid) reach must be the D pin of a
# scan flop (SCAN_CELLS, default SDFH*): the shift constraints of the top give these inputs no hold check
# on that ground. Prints each kind of endpoint with its count, and fails on any other kind.

source [file join [file dirname [file normalize [info script]]] sta_common.tcl]

set nldm [setting FLOW_HOME]/platforms/asap7/lib/NLDM
foreach library [standard_cell_libraries SS] {
  read_liberty $library
}
set netlist [setting LANE_NETLIST]
if {![file readable $netlist]} {
  error "cannot read $netlist"
}
read_verilog $netlist
link_design [setting LANE_MODULE igr_lane]

set inputs [get_ports {lane_data[*] lane_valid}]
if {[llength $inputs] == 0} {
  error "no lane input ports"
}
create_clock -name lane_inputs -period 1000.0 [get_ports lane_clk]
set_input_delay 0.0 -clock lane_inputs $inputs
set scan_cells [setting SCAN_CELLS SDFH*]

set kinds [dict create]
set wrong 0
foreach path [find_timing_paths -from $inputs -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [$path pin]
  set cell [get_cells -of_objects $pin]
  set kind "[get_property $cell ref_name]/[get_property $pin lib_pin_name]"
  dict incr kinds $kind
  if {![string match $scan_cells [get_property $cell ref_name]] || [get_property $pin lib_pin_name] ne "D"} {
    incr wrong
    puts "not a scan flop's D: [get_full_name $pin] ($kind)"
  }
}
dict for {kind count} $kinds {
  puts "shift input ends: $kind $count"
}
if {[dict size $kinds] == 0} {
  puts "shift input ends: FAIL (no endpoint found)"
  exit 1
}
if {$wrong} {
  puts "shift input ends: FAIL ($wrong endpoints are not scan flops' D pins)"
  exit 1
}
puts "shift input ends: PASS"

# sta -no_init -exit scripts/model_compare.tcl, normally run by model_compare.py: slack of every port
# under the same port constraints, either flat or through the top's Liberty view

source [file join [file dirname [file normalize [info script]]] sta_common.tcl]

set kind [setting KIND]
set corner [setting CORNER]
if {$kind eq "flat"} {
  set flat_load_only 1
  source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]
} elseif {$kind eq "model"} {
  read_liberty [existing MODEL_LIB]
  read_verilog [existing WRAPPER]
  link_design [setting WRAPPER_MODULE]
} else {
  error "KIND is flat or model, not $kind"
}

# clocks and modes of the functional constraints
foreach lane {0 1 2 3 4 5 6 7} {
  create_clock -name lane${lane}_clk -period 1204.5 [get_ports lane${lane}_clk]
}
create_clock -name core_clk -period 1000.0 [get_ports core_clk]
create_clock -name hclk -period 4000.0 [get_ports hclk]
set_case_analysis 0 [get_ports {test_mode scan_en scan_clk}]
set_propagated_clock [all_clocks]
set groups {}
foreach clock [all_clocks] {
  lappend groups -group [list $clock]
}
set_clock_groups -asynchronous -name compare_clocks {*}$groups

# The view's check arcs hold the functional derates, but its clock-to-output arcs are nominal, as
# a chip's own derate expects. DERATE applies the block's derates to the view as well.
if {$kind eq "flat" || [setting DERATE 0]} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
}
if {$kind eq "flat"} {
  set memories [get_lib_cells {*/fakeram7_64x256 */fakeregfile_32x46}]
  set_timing_derate -early 0.90 -cell_delay $memories
  set_timing_derate -late 1.10 -cell_delay $memories
}

# every port against every clock from the ideal edge, no driver and the constraints' load
# the clocks and the test pins, which are held by case analysis, have no slack of their own
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {![string match *clk $name] && $name ni {test_mode scan_en}} {
    lappend inputs $port
  }
}
foreach clock [all_clocks] {
  set_input_delay 0.0 -clock $clock -add_delay $inputs
  set_output_delay 0.0 -clock $clock -add_delay [all_outputs]
}
set_load 4.0 [all_outputs]
# as in the constraints that the view was written from, the resets' release is timed by their synchronizers
set_false_path -hold -from [get_ports {lane*_rst_n core_rst_n hresetn}]

# a port's slack is that of the worst path through it, which a single timing update gives for all
foreach port [concat $inputs [all_outputs]] {
  foreach {check property} {setup slack_max hold slack_min} {
    set slack [get_property $port $property]
    if {![string is double -strict $slack] || abs($slack) > 1e9} {
      set slack none
    }
    puts "compare [get_full_name $port] $check $slack"
  }
}
puts "model_compare: done $kind $corner"

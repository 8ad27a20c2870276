# sta -no_init -exit scripts/model_compare.tcl, normally run by model_compare.py: slack of every port
# under the same port constraints, flat, through a level's Liberty view, or as the top's netlist with the
# partitions' views

source [file join [file dirname [file normalize [info script]]] sta_common.tcl]

set kind [setting KIND]
set corner [setting CORNER]
set level [setting LEVEL top]
if {$kind eq "flat"} {
  set flat_load_only 1
  source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]
} elseif {$kind eq "model"} {
  read_liberty [existing MODEL_LIB]
  read_verilog [existing WRAPPER]
  link_design [setting WRAPPER_MODULE]
} elseif {$kind eq "hier"} {
  if {$corner ni {slow fast}} {
    error "CORNER is slow or fast, not $corner"
  }
  set nldm [setting FLOW_HOME]/platforms/asap7/lib/NLDM
  foreach library [standard_cell_libraries [dict get {slow SS fast FF} $corner]] {
    read_liberty $library
  }
  read_liberty $nldm/fakeram7_64x256.lib
  read_liberty $nldm/fakeregfile_32x46.lib
  read_liberty [existing LANE_LIB]
  read_verilog [existing TOP_NETLIST]
  link_design [setting TOP_MODULE impost_igr]
  read_spef [existing TOP_SPEF]
} else {
  error "KIND is flat, model or hier, not $kind"
}

# clocks and modes of the level's functional constraints
if {$level eq "top"} {
  foreach lane {0 1 2 3 4 5 6 7} {
    create_clock -name lane${lane}_clk -period 1204.5 [get_ports lane${lane}_clk]
  }
  create_clock -name hclk -period 4000.0 [get_ports hclk]
  set resets [get_ports {lane*_rst_n core_rst_n hresetn}]
} elseif {$level eq "lane"} {
  create_clock -name lane_clk -period 1204.5 [get_ports lane_clk]
  set resets [get_ports {lane_rst_n core_rst_n}]
} else {
  error "LEVEL is top or lane, not $level"
}
create_clock -name core_clk -period 1000.0 [get_ports core_clk]
set_case_analysis 0 [get_ports {test_mode scan_en scan_clk}]
set_propagated_clock [all_clocks]
set groups {}
foreach clock [all_clocks] {
  lappend groups -group [list $clock]
}
set_clock_groups -asynchronous -name compare_clocks {*}$groups

# The view's check arcs hold the functional derates, but its clock-to-output arcs are nominal, as
# a chip's own derate expects. DERATE applies the block's derates to the view as well. The top's
# netlist with the partitions' views is derated as the top's constraints derate it, views included.
if {$kind ne "model" || [setting DERATE 0]} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
}
if {$kind ne "model"} {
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
set_false_path -hold -from $resets

# a port's slack is that of the worst path through it, which a single timing update gives for all
# A port that the netlist leaves unconnected reads a slack of 0 flat, so it is given none, as in the view.
foreach port [concat $inputs [all_outputs]] {
  set connected [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]]
  foreach {check property} {setup slack_max hold slack_min} {
    set slack [get_property $port $property]
    if {$connected eq "" || ![string is double -strict $slack] || abs($slack) > 1e9} {
      set slack none
    }
    puts "compare [get_full_name $port] $check $slack"
  }
}

# worst path of each named port and check, both clock sides expanded
foreach item [setting REPORT_PORTS " "] {
  lassign [split $item ":"] name check
  set port [get_ports $name]
  set delay [dict get {setup max hold min} $check]
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  puts "model_compare: path $name $check"
  report_checks $side $port -path_delay $delay -sort_by_slack -group_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance input_pins} -digits 2
}
puts "model_compare: done $kind $corner"

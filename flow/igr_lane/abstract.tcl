foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS)/6_final.odb
read_spef $::env(RESULTS)/6_final.spef

# each view is written beside its old copy and then renamed, since the top may be reading the old one
set corner $::env(CORNER_NAME)
proc publish {name} {
  file rename -force $::env(OUT)/$name.new $::env(OUT)/$name
}
if {$corner eq "slow"} {
  write_def $::env(OUT)/igr_lane.def.new
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/igr_lane.lef.new
  publish igr_lane.def
  publish igr_lane.lef
}

# functional constraints without set_driving_cell, which write_timing_model would count into every arc
set ::clock_tree_built 1
set channel [open $::env(PROJECT_ROOT)/constraints/igr_lane.func.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^\s*set_driving_cell}]
close $channel
uplevel #0 [join $lines "\n"]

# one view for both modes: the test pins are left free and scan_clk gets its own arcs
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_clk]
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS)/6_final.spef

# the model counts no source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name igr_lane_$corner $::env(OUT)/igr_lane_$corner.lib.new
publish igr_lane_$corner.lib

# functional arcs, for the hand-off view, each gate input timed on its own as flat timing times it
source $::env(VIEW_TIMING_TCL)

# The lane clock mux has arcs for each state of its side pins. With test_mode and scan_clk free, the early
# clock takes the fastest of them, one that the functional mode never selects, so both are held as the
# functional constraints hold them. scan_en selects no clock and stays free.
delete_clock [get_clocks scan_clk]
set_case_analysis 0 [get_ports {test_mode scan_clk}]
write_timing_model -library_name igr_lane_func_$corner $::env(OUT)/igr_lane_func_$corner.lib.new
publish igr_lane_func_$corner.lib

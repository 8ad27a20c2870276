foreach lef $::env(LEFS) {
  read_lef $lef
}
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
set in $::env(IN)
set out $::env(OUT)
read_db $::env(IGR_TOP_RESULTS)/$in.odb
read_spef $::env(ECO)/$in.spef

# the layout's constraints, port delays from the mean arrival of the routed tree
set ::clock_tree_built 1
read_sdc $::env(IMPOST_IGR_FLOW_SDC)
set_propagated_clock [all_clocks]
# read again, since the constraints' set_load came after the first
read_spef $::env(ECO)/$in.spef

source $::env(IMPOST_IGR_FLOW)/stage_report.tcl
set ::env(REPORTS_DIR) $::env(ECO)
top_stage_report $in

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set electrical [regexp -all {VIOLATED} $limits]
puts [format "%s: setup %.1f ps, hold %.1f ps, %d electrical violations" $in $setup $hold $electrical]

if { $setup >= 0 && $hold >= 0 && $electrical == 0 } {
  file copy -force $::env(IGR_TOP_RESULTS)/$in.odb $::env(IGR_TOP_RESULTS)/$out.odb
  file copy -force $::env(ECO)/$in.spef $::env(ECO)/$out.spef
  write_sdc $::env(IGR_TOP_RESULTS)/$out.sdc
  exit
}

source $::env(IMPOST_IGR_FLOW)/parasitics.tcl
set_dont_use $::env(DONT_USE)
source $::env(FASTROUTE_TCL)
remove_fillers

global_route -start_incremental
repair_design
# a round that meets timing only mends slew, since each hold repair pads narrow ends anew
if { $setup < 0 || $hold < 0 } {
  repair_timing -setup_margin 0 -hold_margin 4
  # the hold buffers come after the slew repair, and some drive long nets into the partitions' pins
  repair_design
}
detailed_placement
global_route -end_incremental

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(ECO)/${out}_drc.rpt \
  -droute_end_iter 64 -verbose 1
set fillers {}
foreach flavor {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fillers
check_placement
global_connect

# the database before extraction, which would drop the router's patches
write_db $::env(IGR_TOP_RESULTS)/$out.odb
write_sdc $::env(IGR_TOP_RESULTS)/$out.sdc

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO)/$out.spef
read_spef $::env(ECO)/$out.spef
top_stage_report $out

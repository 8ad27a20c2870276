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
set mode $::env(MODE)
read_db $::env(RESULTS)/$in.odb
read_spef $::env(ECO)/$in.spef

# the committed constraints of the mode, port delays from the mean arrival of the routed tree
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/igr_lane.$mode.sdc
set_propagated_clock [all_clocks]
# read again, since the SDC's set_load came after the first
read_spef $::env(ECO)/$in.spef

source $::env(PROJECT_ROOT)/flow/igr_lane/stage_report.tcl
stage_report ${in}_$mode

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set electrical [regexp -all {VIOLATED} $limits]
puts [format "%s in %s mode: setup %.1f ps, hold %.1f ps, %d electrical violations" $in $mode $setup $hold $electrical]

if {$setup >= 0 && $hold >= 0 && $electrical == 0} {
  file copy -force $::env(RESULTS)/$in.odb $::env(RESULTS)/$out.odb
  write_sdc $::env(RESULTS)/$out.sdc
} else {
  source $::env(PROJECT_ROOT)/flow/igr_lane/parasitics.tcl
  set_dont_use $::env(DONT_USE)
  set_routing_layers -signal M2-M6 -clock M4-M6
  remove_fillers

  global_route -start_incremental
  repair_design
  repair_timing -setup_margin 0 -hold_margin 4
  detailed_placement
  global_route -end_incremental

  detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $::env(ECO)/${out}_drc.rpt \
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
  write_db $::env(RESULTS)/$out.odb
  write_sdc $::env(RESULTS)/$out.sdc

  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO)/$out.spef
  read_spef $::env(ECO)/$out.spef
  stage_report ${out}_$mode
}

# The ECO step's session on a routed database IN: libraries of both corners, the database, the parasitics
# that OpenROAD's extractor wrote for it (scripts/rcx_extract.tcl), the layout's constraints, and the
# stage report of IN. Sourced by eco.tcl and eco_report.tcl.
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


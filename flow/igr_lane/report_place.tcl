foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS)/3_place.odb

# functional mode as signed off, scan_en held low
read_sdc $::env(PROJECT_ROOT)/constraints/igr_lane.func.sdc
source $::env(PROJECT_ROOT)/flow/igr_lane/parasitics.tcl
estimate_parasitics -placement

set out [open $::env(REPORTS)/place_summary.txt w]
foreach clock {lane_clk core_clk} {
  set worst [[lindex [find_timing_paths -path_group $clock -path_delay max -group_path_count 1] 0] slack]
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [$path slack]}]
    incr failing
  }
  puts $out [format "setup %-8s wns_ps %9.1f tns_ps %11.1f failing %d" $clock [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing]
}
set worst [[lindex [find_timing_paths -path_group "path delay" -path_delay max -group_path_count 1] 0] slack]
puts $out [format "max_delay crossings slack_ps %9.1f" [sta::time_sta_ui $worst]]
puts $out [format "hold     all      wns_ps %9.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

set block [ord::get_db_block]
set area 0.0
set cells 0
set flops 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  if {[string match SDFH* $name] || [string match DFF* $name]} { incr flops }
  if {[string match *_SL $name]} { incr slvt }
}
set units [$block getDbUnitsPerMicron]
set area [expr {$area / $units / $units}]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
puts $out [format "cells %d flops %d slvt_share %.3f cell_area_um2 %.1f core_um2 %.1f utilization %.3f" \
  $cells $flops [expr {double($slvt) / $cells}] $area $core_area [expr {$area / $core_area}]]
close $out

report_checks -path_group lane_clk -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(REPORTS)/place_lane_clk.txt
report_checks -path_group core_clk -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(REPORTS)/place_core_clk.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(REPORTS)/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/place_electrical.txt

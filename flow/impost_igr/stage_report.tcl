# slack by clock and corner, clock arrival, limits and area of a stage, in ps

proc top_slack { corner group delay } {
  set paths [find_timing_paths -corner $corner -path_group $group -path_delay $delay \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set worst [find_timing_paths -corner $corner -path_group $group -path_delay $delay -group_path_count 1]
  if { ![llength $worst] } {
    return {}
  }
  set total 0.0
  foreach path $paths {
    set total [expr { $total + [sta::time_sta_ui [$path slack]] }]
  }
  return [list [sta::time_sta_ui [[lindex $worst 0] slack]] $total [llength $paths]]
}

proc top_stage_report { stage } {
  set dir $::env(REPORTS_DIR)
  file mkdir $dir
  set out [open $dir/${stage}_summary.txt w]
  set groups [concat [lmap clock [all_clocks] { get_name $clock }] asynchronous]
  foreach corner {slow fast} {
    foreach delay {max min} check {setup hold} {
      foreach group $groups {
        set slack [top_slack $corner $group $delay]
        if { [llength $slack] } {
          puts $out [format "%-5s %-5s %-12s wns_ps %8.1f tns_ps %10.1f failing %d" $check $corner $group {*}$slack]
        }
      }
    }
  }
  close $out

  foreach corner {slow fast} {
    report_clock_latency -include_internal_latency -corner $corner -digits 1 >> $dir/${stage}_summary.txt
    report_clock_skew -corner $corner -digits 1 >> $dir/${stage}_summary.txt
  }

  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  set out [open $dir/${stage}_summary.txt a]
  puts $out "electrical violations [regexp -all {VIOLATED} $text]"

  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      continue
    }
    incr cells
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $units / $units }]
  }
  puts $out [format "cells %d cell_area_um2 %.1f" $cells $area]
  close $out

  set paths $dir/${stage}_paths.txt
  file delete $paths
  foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $paths
    report_checks -corner $corner -path_delay min -group_path_count 3 -digits 1 >> $paths
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths
}

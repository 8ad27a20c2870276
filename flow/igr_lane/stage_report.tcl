# summaries of slack, clock arrival and area at the corners slow and fast, in ps

# GROUP all takes every path group, the unnamed one of set_max_delay too
proc stage_slack {corner group delay} {
  set select [expr {$group eq "all" ? {} : [list -path_group $group]}]
  set paths [find_timing_paths -corner $corner {*}$select -path_delay $delay -group_path_count 1 -slack_max 1e30]
  if {![llength $paths]} {
    return {}
  }
  set worst [tcl::mathfunc::min {*}[lmap path $paths { sta::time_sta_ui [$path slack] }]]
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -corner $corner {*}$select -path_delay $delay \
                  -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
    incr failing
  }
  return [list $worst $total $failing]
}

# late arrival of the rising edge at each register clock pin of the clock, from its port
proc stage_latency {corner clock} {
  set name [get_name $clock]
  set times {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp "\\($name \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $text -> early late]} {
      lappend times $late
    }
  }
  if {![llength $times]} {
    return {}
  }
  set sorted [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] [lindex $sorted 0] $mean [lindex $sorted end]]
}

proc stage_report {stage} {
  if {[info exists ::env(REPORTS)]} {
    set dir $::env(REPORTS)
  } else {
    set dir $::env(REPORTS_DIR)
  }
  file mkdir $dir
  set out [open $dir/${stage}_summary.txt w]
  set groups [concat [lmap clock [all_clocks] { get_name $clock }] asynchronous all]

  foreach corner {slow fast} {
    foreach group $groups {
      set slack [stage_slack $corner $group max]
      if {[llength $slack]} {
        puts $out [format "setup %-5s %-12s wns_ps %8.1f tns_ps %9.1f failing %d" $corner $group {*}$slack]
      }
    }
    foreach group $groups {
      set slack [stage_slack $corner $group min]
      if {[llength $slack]} {
        puts $out [format "hold  %-5s %-12s wns_ps %8.1f tns_ps %9.1f failing %d" $corner $group {*}$slack]
      }
    }
    foreach clock [all_clocks] {
      set latency [stage_latency $corner $clock]
      if {[llength $latency]} {
        lassign $latency count low mean high
        puts $out [format "clock %-5s %-12s sinks %d insertion_ps min %6.1f mean %6.1f max %6.1f skew_ps %5.1f" \
          $corner [get_name $clock] $count $low $mean $high [expr {$high - $low}]]
      }
    }
  }

  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  puts $out "electrical violations [regexp -all {VIOLATED} $text]"

  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
  puts $out [format "cells %d cell_area_um2 %.1f utilization %.3f" $cells $area [expr {$area / $core_area}]]
  close $out

  set paths [open $dir/${stage}_paths.txt w]
  close $paths
  foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $dir/${stage}_paths.txt
    report_checks -corner $corner -path_delay min -group_path_count 3 -digits 1 >> $dir/${stage}_paths.txt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $dir/${stage}_paths.txt
}

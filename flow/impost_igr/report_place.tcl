foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(IGR_TOP_RESULTS)/3_place.odb
read_sdc $::env(IGR_TOP_RESULTS)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# worst and total slack by clock, setup and hold, ideal clocks; every endpoint is read, since the
# exceptions put some of a clock's endpoints into path groups of their own
set report [open $::env(IGR_TOP_REPORTS)/slack.tsv w]
puts $report "clock\tcheck\twns_ns\ttns_ns\tendpoints_failing"
foreach clock [get_clocks *] {
  set name [get_name $clock]
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -to $clock -sort_by_slack \
      -group_path_count 1000000 -endpoint_path_count 1]
    if { [llength $paths] == 0 } {
      puts $report "$name\t$check\tnone\tnone\t0"
      continue
    }
    set wns [get_property [lindex $paths 0] slack]
    set tns 0.0
    set failing 0
    foreach path $paths {
      set slack [get_property $path slack]
      if { $slack < 0 } {
        set tns [expr { $tns + $slack }]
        incr failing
      }
      set wns [expr { min($wns, $slack) }]
    }
    puts $report [format "%s\t%s\t%.3f\t%.3f\t%d" $name $check [expr { $wns / 1000.0 }] \
      [expr { $tns / 1000.0 }] $failing]
  }
}
close $report

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(IGR_TOP_REPORTS)/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 > $::env(IGR_TOP_REPORTS)/hold_paths.rpt
report_design_area > $::env(IGR_TOP_REPORTS)/area.rpt

# cells by kind; logic is every standard cell but the taps
set counts [dict create logic 0 sequential 0 tap 0 macro 0 area_um2 0.0]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "BLOCK" } {
    dict incr counts macro
  } elseif { [string match TAPCELL* [$master getName]] } {
    dict incr counts tap
  } else {
    dict incr counts logic
    if { [$master isSequential] } {
      dict incr counts sequential
    }
    dict set counts area_um2 [expr { [dict get $counts area_um2] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  }
}
set channel [open $::env(IGR_TOP_REPORTS)/cells.tsv w]
dict for {kind count} $counts {
  puts $channel "$kind\t$count"
}
close $channel

source $::env(IMPOST_IGR_FLOW)/hold_common.tcl
set stage $::env(HOLD_STAGE)
set phase $::env(HOLD_PHASE)
set out_dir $::env(HOLD_REPORTS)
file mkdir $out_dir
set margin $::env(HOLD_MARGIN)
set setup_margin $::env(SETUP_MARGIN)
set groups {macro partition scan clock_gate port synchronizer register}
if { $stage ni {cts grt} } {
  utl::error FLW 796 "HOLD_STAGE must be cts or grt, not $stage"
}

proc pin_key { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc key_group { key } {
  if { [string first / $key] < 0 } {
    return port
  }
  set inst [[ord::get_db_block] findInst [string range $key 0 [expr { [string last / $key] - 1 }]]]
  if { $inst eq "NULL" } {
    utl::error FLW 797 "no instance for endpoint $key"
  }
  return [endpoint_group [$inst getName] [file tail $key] [$inst getMaster]]
}

proc is_hold_buffer { inst } {
  expr { [regexp {^hold[0-9]+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]] }
}

proc hold_buffer_names { } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [is_hold_buffer $inst] } {
      lappend names [$inst getName]
    }
  }
  return [lsort $names]
}

proc names_not_in { names earlier } {
  set seen [dict create]
  foreach name $earlier {
    dict set seen $name 1
  }
  lmap name $names {
    if { [dict exists $seen $name] } { continue }
    set name
  }
}

proc write_lines { path lines } {
  set file [open $path w]
  foreach line $lines {
    puts $file $line
  }
  close $file
}

proc ps { seconds } {
  return [expr { $seconds * 1e12 }]
}

# the hold checks under the margin, one line an endpoint, corner and capturing clock
proc hold_checks { margin } {
  set checks {}
  foreach corner {slow fast} {
    set paths [find_timing_paths -corner $corner -path_delay min -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $margin]
    foreach path $paths {
      set pin [get_property $path endpoint]
      set launch [get_property $path startpoint_clock]
      set capture [get_property $path endpoint_clock]
      set launch [expr { $launch eq "" ? "none" : [get_name $launch] }]
      set capture [expr { $capture eq "" ? "none" : [get_name $capture] }]
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm eq "NULL" || $iterm eq "" } {
        set key [get_full_name $pin]
        set group port
      } else {
        set key [pin_key $iterm]
        set group [endpoint_group [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getMaster]]
      }
      set mode [expr { "scan_clk" in [list $launch $capture] ? "shift" : "func" }]
      lappend checks [list $key $group $mode $corner $launch $capture [ps [$path slack]] $path]
    }
  }
  return $checks
}

proc write_checks { path checks } {
  write_lines $path [lmap check $checks {
    format "%s\t%s\t%s\t%s\t%s\t%s\t%.1f" {*}[lrange $check 0 6]
  }]
}

# launch clock with clock-to-output, data path, capture clock and pessimism removal of a hold path, in ps
proc path_parts { path } {
  set first [lindex [$path points] 0]
  set launch [ps [$first arrival]]
  set data [expr { [ps [$path data_arrival_time]] - $launch }]
  list [ps [$path slack]] $launch $data [ps [$path target_clk_delay]] [ps [$path crpr]]
}

# hold slack of an endpoint, worst of both corners
proc pin_hold_slack { key } {
  if { [string first / $key] < 0 } {
    set pin [sta::find_pin $key]
  } else {
    set inst [[ord::get_db_block] findInst [string range $key 0 [expr { [string last / $key] - 1 }]]]
    set iterm [expr { $inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $key]] }]
    set pin [expr { $iterm eq "NULL" ? "NULL" : [sta::db_to_sta_pin $iterm] }]
  }
  if { $pin eq "NULL" || $pin eq "" } {
    utl::error FLW 798 "no pin or port $key to time"
  }
  set slack [get_property $pin slack_min]
  if { ![string is double -strict $slack] } {
    return unconstrained
  }
  return [format %.1f $slack]
}

# timing as the tree step left it: the merged constraints, propagated clocks, placement estimate
proc time_as_tree_step { } {
  read_db $::env(HOLD_DB)
  source $::env(IMPOST_IGR_FLOW)/parasitics.tcl
  set ::clock_tree_built 1
  read_sdc $::env(IMPOST_IGR_FLOW_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

proc read_file_lines { path } {
  if { ![file exists $path] } {
    utl::error FLW 799 "$path is missing"
  }
  set file [open $path]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  return $lines
}

# the flow's repair at this stage, with its margins and the stock flow's options
proc flow_repair_timing { args } {
  repair_timing -setup_margin $::setup_margin -hold_margin $::margin -repair_tns 100 {*}$args -verbose
}

# tree step, checks before repair
if { $stage eq "cts" && $phase eq "violations" } {
  time_as_tree_step
  write_checks $out_dir/cts_endpoints.tsv [hold_checks $margin]
  utl::info FLW 791 "hold endpoints below the $margin ps margin written to $out_dir/cts_endpoints.tsv"
  exit
}

# Global route, reproduced on the tree step's database as the stock flow's step runs it, up to its
# timing repair. The layer adjustments and routing layers are read from the database, where the
# floorplan step stored them.
proc reproduce_global_route { out_dir } {
  read_db $::env(HOLD_DB)
  read_sdc $::env(HOLD_SDC)
  source $::env(IMPOST_IGR_FLOW)/parasitics.tcl
  write_lines $out_dir/grt_tree_buffers.txt [hold_buffer_names]

  pin_access
  global_route -congestion_report_file $out_dir/grt_congestion.rpt -congestion_iterations 30 \
    -congestion_report_iter_step 5 -verbose
  set_placement_padding -global -left 0 -right 0
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  set_dont_use $::env(DONT_USE)
  repair_design -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $out_dir/grt_congestion_repair_design.rpt
  estimate_parasitics -global_routing
}

# The flow's repair follows, as a check that this session is the flow's state. The estimate after the
# incremental route is incremental too, and a full one differs by up to a picosecond on some nets,
# which changes the repair: the placement estimate is compared in a session of its own for that reason.
if { $stage eq "grt" && $phase eq "violations" } {
  reproduce_global_route $out_dir
  write_checks $out_dir/grt_endpoints.tsv [hold_checks $margin]
  utl::info FLW 802 "hold checks below the $margin ps margin at global route written to $out_dir/grt_endpoints.tsv"

  set before [hold_buffer_names]
  flow_repair_timing
  set inserted [names_not_in [hold_buffer_names] $before]
  write_lines $out_dir/grt_repro_buffers.txt $inserted
  set flow_count ""
  foreach line [read_file_lines $::env(HOLD_FLOW_LOG)] {
    regexp {RSZ-0032\] Inserted ([0-9]+) hold buffers} $line -> flow_count
  }
  if { $flow_count eq "" } {
    utl::error FLW 803 "no hold repair count in $::env(HOLD_FLOW_LOG)"
  }
  if { $flow_count != [llength $inserted] } {
    utl::error FLW 804 "this session inserted [llength $inserted] hold buffers, the flow $flow_count: not the flow's state"
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  utl::info FLW 805 "the repair of this session inserted [llength $inserted] hold buffers, as the flow's log"
  exit
}

# Repair split in its two halves: the slack of the endpoints behind the buffers that no check under the
# margin explains, before repair, after setup repair and after hold repair. The flow runs both in one
# call, which at the tree step goes on with further setup rounds, so these counts are not the flow's.
if { $phase eq "order" } {
  if { $stage eq "cts" } {
    time_as_tree_step
  } else {
    reproduce_global_route $out_dir
  }
  set keys {}
  foreach line [read_file_lines $out_dir/${stage}_unmatched.tsv] {
    set fields [split $line "\t"]
    if { [llength $fields] < 2 } {
      utl::error FLW 793 "${stage}_unmatched.tsv: cannot read line '$line'"
    }
    lappend keys {*}[lrange $fields 1 end]
  }
  set keys [lsort -unique $keys]
  set before [lmap key $keys { pin_hold_slack $key }]
  set under_before [llength [hold_checks $margin]]

  flow_repair_timing -setup
  set after_setup [lmap key $keys { pin_hold_slack $key }]
  set under_after_setup [llength [hold_checks $margin]]
  report_worst_slack -max -digits 1

  # a hold repair called alone names its buffers otherwise, so every new instance counts
  set cells_before [lsort [lmap inst [[ord::get_db_block] getInsts] { $inst getName }]]
  flow_repair_timing -hold
  set after_hold [lmap key $keys { pin_hold_slack $key }]
  set inserted [llength [names_not_in [lsort [lmap inst [[ord::get_db_block] getInsts] { $inst getName }]] $cells_before]]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  set lines {}
  foreach key $keys slack_0 $before slack_1 $after_setup slack_2 $after_hold {
    lappend lines [join [list $key [key_group $key] $slack_0 $slack_1 $slack_2] "\t"]
  }
  write_lines $out_dir/${stage}_order.tsv $lines
  write_lines $out_dir/${stage}_order.txt [list \
    "hold checks under the margin before repair: $under_before, after setup repair alone: $under_after_setup" \
    "hold buffers of setup repair then hold repair in two calls: $inserted"]
  utl::info FLW 800 "[llength $keys] endpoints timed before and after each half of the repair, $inserted hold buffers"
  exit
}

# the same checks on the placement estimate of the same netlist, part by part
if { $stage eq "grt" && $phase eq "shift" } {
  reproduce_global_route $out_dir
  set checks [hold_checks $margin]
  set parts_grt [lmap check $checks { path_parts [lindex $check end] }]
  estimate_parasitics -placement
  set lines {}
  foreach check $checks grt $parts_grt {
    lassign $check key group mode corner launch capture slack path
    set from [get_property $path startpoint]
    set placed ""
    foreach candidate [find_timing_paths -corner $corner -path_delay min -from $from -to [get_property $path endpoint] \
        -group_path_count 100 -endpoint_path_count 100] {
      set capture_clock [get_property $candidate endpoint_clock]
      set launch_clock [get_property $candidate startpoint_clock]
      if { ($capture_clock eq "" ? "none" : [get_name $capture_clock]) eq $capture
           && ($launch_clock eq "" ? "none" : [get_name $launch_clock]) eq $launch } {
        set placed [path_parts $candidate]
        break
      }
    }
    if { $placed eq "" } {
      utl::error FLW 801 "no $launch to $capture hold path from [get_full_name $from] to $key on the placement estimate"
    }
    lappend lines [join [concat [list $key $group $mode $corner $launch $capture] \
      [lmap value [concat $grt $placed] { format %.1f $value }]] "\t"]
  }
  write_lines $out_dir/grt_shift.tsv $lines
  utl::info FLW 806 "[llength $checks] hold checks timed on both estimates, in $out_dir/grt_shift.tsv"
  exit
}

if { $phase ne "buffers" } {
  utl::error FLW 792 "HOLD_PHASE must be violations, order, shift or buffers, not $phase"
}

# endpoints under the margin before repair, worst first, each with its worst check
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set worst [dict create]
set rows [dict create]
foreach line [read_file_lines $out_dir/${stage}_endpoints.tsv] {
  set fields [split $line "\t"]
  if { [llength $fields] != 7 } {
    utl::error FLW 793 "${stage}_endpoints.tsv: cannot read line '$line'"
  }
  lassign $fields key group mode corner launch capture slack
  if { ![string is double -strict $slack] } {
    utl::error FLW 794 "${stage}_endpoints.tsv: slack '$slack' is no number"
  }
  set row [list $group $mode $corner $launch $capture]
  dict update rows $row entry {
    if { ![info exists entry] } {
      set entry {0 0 0.0 0}
    }
    lassign $entry under count tns buffers
    incr under
    if { $slack < 0 } {
      incr count
      set tns [expr { $tns + $slack }]
    }
    set entry [list $under $count $tns $buffers]
  }
  if { ![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0] } {
    dict set worst $key [list $slack $row]
  }
}

# the endpoints behind a net, through hold buffers and on through any logic they feed
proc net_endpoints { net } {
  if { [info exists ::ends_of($net)] } {
    return $::ends_of($net)
  }
  set ::ends_of($net) {}
  set found {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      lappend found [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]] } {
      lappend found [pin_key $iterm]
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        lappend found {*}[net_endpoints [$output getNet]]
      }
    }
  }
  set ::ends_of($net) [lsort -unique $found]
  return $::ends_of($net)
}

# at global route, the step's own buffers are those that the tree step's database does not hold
set names [hold_buffer_names]
set earlier {}
if { $stage eq "grt" } {
  set earlier [read_file_lines $out_dir/grt_tree_buffers.txt]
  set names [names_not_in $names $earlier]
  set repro [read_file_lines $out_dir/grt_repro_buffers.txt]
  set same [expr { [llength $names] - [llength [names_not_in $names $repro]] }]
}

set buffers 0
set unmatched 0
set unmatched_groups [dict create]
set unmatched_lines {}
set ends_per_buffer [dict create]
foreach name $names {
  set inst [$block findInst $name]
  incr buffers
  set ends [net_endpoints [[$inst findITerm Y] getNet]]
  set best ""
  foreach key $ends {
    if { [dict exists $worst $key] && ($best eq "" || [lindex [dict get $worst $key] 0] < [lindex $best 0]) } {
      set best [dict get $worst $key]
    }
  }
  if { $best eq "" } {
    incr unmatched
    if { ![llength $ends] } {
      dict incr unmatched_groups none
      continue
    }
    dict incr unmatched_groups [key_group [lindex $ends 0]]
    lappend unmatched_lines [join [concat [list $name] $ends] "\t"]
    continue
  }
  dict update rows [lindex $best 1] entry {
    lset entry 3 [expr { [lindex $entry 3] + 1 }]
  }
}
write_lines $out_dir/${stage}_unmatched.tsv $unmatched_lines

# rows count checks, so an endpoint under the margin at both corners counts in two; the totals count
# each endpoint once, at its worst check, which is also where its buffers are counted
set totals [dict create]
dict for {key entry} $worst {
  lassign $entry slack row
  dict update totals [lindex $row 0] total {
    if { ![info exists total] } {
      set total {0 0 0.0}
    }
    lassign $total under count tns
    incr under
    if { $slack < 0 } {
      incr count
      set tns [expr { $tns + $slack }]
    }
    set total [list $under $count $tns]
  }
}

set stage_name [dict get {cts "tree step" grt "global route"} $stage]
set out [open $out_dir/${stage}_summary.txt w]
puts $out "$stage_name: checks under the $margin ps hold margin before repair, and the hold buffers after it"
puts $out [format "%-12s %-5s %-4s %-9s %-9s %9s %9s %11s %8s" group mode corner launch capture under_margin negative tns_ps buffers]
set group_buffers [dict create]
foreach group $groups {
  foreach row [lsort [dict keys $rows]] {
    if { [lindex $row 0] ne $group } {
      continue
    }
    lassign [dict get $rows $row] under count tns used
    puts $out [format "%-12s %-5s %-4s %-9s %-9s %9d %9d %11.1f %8d" {*}$row $under $count $tns $used]
    dict incr group_buffers $group $used
  }
}
puts $out ""
puts $out "endpoints, each at its worst check"
puts $out [format "%-12s %9s %9s %11s %8s" group under_margin negative tns_ps buffers]
foreach group $groups {
  if { [dict exists $totals $group] } {
    set used [expr { [dict exists $group_buffers $group] ? [dict get $group_buffers $group] : 0 }]
    puts $out [format "%-12s %9d %9d %11.1f %8d" $group {*}[dict get $totals $group] $used]
  }
}
puts $out ""
puts $out "hold buffers of the $stage_name: $buffers"
puts $out "hold buffers whose endpoints were all above the margin before repair: $unmatched ($unmatched_groups)"
if { $stage eq "grt" } {
  puts $out "hold buffers of the tree step in its database: [llength $earlier]"
  puts $out "hold buffers of global route with the name of one that the reproduced repair inserted: $same of $buffers"
}

# clock and data shift between the placement estimate and the global route, by endpoint group
if { $stage eq "grt" } {
  set shift [dict create]
  foreach line [read_file_lines $out_dir/grt_shift.tsv] {
    set fields [split $line "\t"]
    if { [llength $fields] != 16 } {
      utl::error FLW 793 "grt_shift.tsv: cannot read line '$line'"
    }
    set values [lrange $fields 6 end]
    foreach value $values {
      if { ![string is double -strict $value] } {
        utl::error FLW 794 "grt_shift.tsv: '$value' is no number"
      }
    }
    lassign $values slack launch data capture crpr place_slack place_launch place_data place_capture place_crpr
    set row [list [lindex $fields 1] [lindex $fields 2] [lindex $fields 3]]
    set deltas [list [expr { $slack - $place_slack }] [expr { $launch - $place_launch }] \
      [expr { $data - $place_data }] [expr { $capture - $place_capture }] [expr { $crpr - $place_crpr }] \
      [expr { $place_slack >= $::margin ? 1 : 0 }]]
    dict update shift $row entry {
      if { ![info exists entry] } {
        set entry {0 0 0 0 0 0 0}
      }
      set entry [concat [expr { [lindex $entry 0] + 1 }] [lmap sum [lrange $entry 1 end] delta $deltas { expr { $sum + $delta } }]]
    }
  }
  puts $out ""
  puts $out "checks under the margin at global route: mean change from the placement estimate of the same netlist, ps"
  puts $out [format "%-12s %-5s %-4s %7s %8s %8s %8s %8s %8s %13s" group mode corner checks slack launch data capture crpr met_on_place]
  foreach row [lsort [dict keys $shift]] {
    lassign [dict get $shift $row] count slack launch data capture crpr met
    puts $out [format "%-12s %-5s %-4s %7d %8.1f %8.1f %8.1f %8.1f %8.1f %13d" {*}$row $count \
      [expr { $slack / $count }] [expr { $launch / $count }] [expr { $data / $count }] \
      [expr { $capture / $count }] [expr { $crpr / $count }] $met]
  }
}
close $out
utl::info FLW 795 "$buffers hold buffers traced, $unmatched to endpoints that were above the margin before repair"

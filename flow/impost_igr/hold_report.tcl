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
set phase $::env(HOLD_PHASE)
set out_dir $::env(HOLD_REPORTS)
file mkdir $out_dir
set margin $::env(HOLD_MARGIN)
set groups {macro partition scan clock_gate port synchronizer register}

# endpoint group of a pin, by the cell behind it
proc endpoint_group { inst_name pin_name master block } {
  if { $master eq "" } {
    return port
  }
  if { [$master isBlock] } {
    return [expr { [string match fake* [$master getName]] ? "macro" : "partition" }]
  }
  set cell [$master getName]
  if { [string match ICG* $cell] } {
    return [expr { $pin_name in {ENA SE} ? "clock_gate" : "register" }]
  }
  if { [string match SDF* $cell] && $pin_name eq "SI" } {
    return scan
  }
  if { [regexp {\.stage1(\\?\[|\$|$)} $inst_name] && $pin_name eq "D" } {
    return synchronizer
  }
  return register
}

proc pin_key { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

if { $phase eq "violations" } {
  read_db $::env(HOLD_DB)
  source $::env(IMPOST_IGR_FLOW)/parasitics.tcl
  set ::clock_tree_built 1
  read_sdc $::env(IMPOST_IGR_FLOW_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  set block [ord::get_db_block]
  set list [open $out_dir/endpoints.tsv w]
  foreach corner {slow fast} {
    set paths [find_timing_paths -corner $corner -path_delay min -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $margin]
    foreach path $paths {
      set pin [get_property $path endpoint]
      set launch [get_property $path startpoint_clock]
      set capture [get_property $path endpoint_clock]
      set launch [expr { $launch eq "" ? "none" : [get_name $launch] }]
      set capture [expr { $capture eq "" ? "none" : [get_name $capture] }]
      set slack [sta::time_sta_ui [$path slack]]
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm eq "NULL" || $iterm eq "" } {
        set key [get_full_name $pin]
        set group port
      } else {
        set key [pin_key $iterm]
        set group [endpoint_group [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
          [[$iterm getInst] getMaster] $block]
      }
      set mode [expr { "scan_clk" in [list $launch $capture] ? "shift" : "func" }]
      puts $list [format "%s\t%s\t%s\t%s\t%s\t%s\t%.1f" $key $group $mode $corner $launch $capture $slack]
    }
  }
  close $list
  utl::info FLW 791 "hold endpoints below the $margin ps margin written to $out_dir/endpoints.tsv"
  exit
}

if { $phase ne "buffers" } {
  utl::error FLW 792 "HOLD_PHASE must be violations or buffers, not $phase"
}

# endpoints under the margin before repair, worst first, each with its worst check
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set worst [dict create]
set rows [dict create]
set source [open $out_dir/endpoints.tsv]
while { [gets $source line] >= 0 } {
  set fields [split $line "\t"]
  if { [llength $fields] != 7 } {
    utl::error FLW 793 "endpoints.tsv: cannot read line '$line'"
  }
  lassign $fields key group mode corner launch capture slack
  if { ![string is double -strict $slack] } {
    utl::error FLW 794 "endpoints.tsv: slack '$slack' is no number"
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
close $source

proc is_hold_buffer { inst } {
  expr { [regexp {^hold[0-9]+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]] }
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

set buffers 0
set unmatched 0
set unmatched_groups [dict create]
foreach inst [$block getInsts] {
  if { ![is_hold_buffer $inst] } {
    continue
  }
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
    set key [lindex $ends 0]
    if { $key eq "" } {
      dict incr unmatched_groups none
    } elseif { [string first / $key] < 0 } {
      dict incr unmatched_groups port
    } else {
      set end_inst [$block findInst [string range $key 0 [expr { [string last / $key] - 1 }]]]
      dict incr unmatched_groups [endpoint_group [$end_inst getName] [file tail $key] [$end_inst getMaster] $block]
    }
    continue
  }
  dict update rows [lindex $best 1] entry {
    lset entry 3 [expr { [lindex $entry 3] + 1 }]
  }
}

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

set out [open $out_dir/hold_summary.txt w]
puts $out "checks under the $margin ps hold margin before repair, and the hold buffers after it"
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
puts $out "hold buffers in the database: $buffers"
puts $out "hold buffers whose endpoints were all above the margin before repair: $unmatched ($unmatched_groups)"
close $out
utl::info FLW 795 "$buffers hold buffers traced, $unmatched to endpoints that were above the margin before repair"

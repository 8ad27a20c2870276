source $::env(IMPOST_IGR_FLOW)/hold_common.tcl

set stage $::env(TRACE_STAGE)
set out_dir $::env(TRACE_DIR)
set results $::env(IGR_TOP_RESULTS)
switch $stage {
  place { set database 4_cts }
  grt { set database 5_1_grt }
  route { set database 5_route }
  default { utl::error FLW 810 "TRACE_STAGE must be place, grt or route, not $stage" }
}

proc trace_setting { name } {
  expr { [info exists ::env($name)] ? $::env($name) : "" }
}

# a trial on an estimated stage (other wire values, or extracted nets over the estimate) is written
# under a name of its own
set rc_tcl [trace_setting TRACE_RC_TCL]
set overlay [trace_setting TRACE_OVERLAY]
set label $stage
if { $rc_tcl ne "" || $overlay ne "" } {
  if { $stage eq "route" } {
    utl::error FLW 813 "TRACE_RC_TCL and TRACE_OVERLAY serve the estimated stages only"
  }
  set label [trace_setting TRACE_LABEL]
  if { $label eq "" || $label in {place grt route} } {
    utl::error FLW 814 "a trial needs a TRACE_LABEL of its own, not '$label'"
  }
}

set list_file $out_dir/endpoints.tsv
set pick [trace_setting TRACE_PICK]
if { $pick eq "" } {
  set pick route
}
set picking [expr { $stage eq $pick && $label eq $stage }]
if { !$picking && ![file exists $list_file] } {
  utl::error FLW 811 "$list_file is missing: run the $pick stage first"
}
file mkdir $out_dir

# parasitics of the stage, before and after the constraints, since the port delays follow the
# tree's mean arrival and the constraints' set_load comes after the first estimate
proc stage_parasitics { stage } {
  switch $stage {
    place { estimate_parasitics -placement }
    grt { estimate_parasitics -global_routing }
    route { read_spef $::env(ECO)/5_route.spef }
  }
}

read_db $results/$database.odb
if { $stage ne "route" } {
  source $::env(IMPOST_IGR_FLOW)/parasitics.tcl
}
if { $rc_tcl ne "" } {
  source $rc_tcl
}
stage_parasitics $stage
set ::clock_tree_built 1
read_sdc $::env(IMPOST_IGR_FLOW_SDC)
set_propagated_clock [all_clocks]
stage_parasitics $stage
set spef [trace_setting TRACE_SPEF]
if { $stage ne "route" && $spef ne "" } {
  estimate_parasitics [dict get {place -placement grt -global_routing} $stage] -spef_file $spef
}

# nets that the file lacks keep their estimate
if { $overlay ne "" } {
  read_spef $overlay
}

# endpoint group, as in the hold repair report
proc pin_group { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm eq "NULL" || $iterm eq "" } {
    return port
  }
  set inst [$iterm getInst]
  return [endpoint_group [$inst getName] [[$iterm getMTerm] getName] [$inst getMaster]]
}

# worst endpoints of the picking stage, by clock
if { $picking } {
  set count $::env(TRACE_COUNT)
  set file [open $list_file w]
  foreach clock $::env(TRACE_CLOCKS) {
    foreach path [find_timing_paths -corner fast -path_delay min -path_group $clock \
        -group_path_count $count -endpoint_path_count 1] {
      set end [get_property $path endpoint]
      puts $file [join [list [get_full_name $end] [pin_group $end] $clock \
        [get_full_name [get_property $path startpoint]]] "\t"]
    }
  }
  close $file

  # nets of the clock networks, for the comparison of parasitics
  set file [open $out_dir/clock_nets.txt w]
  foreach net [get_nets *] {
    set clock [expr { [[sta::sta_to_db_net $net] getSigType] eq "CLOCK" }]
    if { !$clock } {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      set clock [expr { $driver ne "" && [sta::is_clock [lindex $driver 0]] }]
    }
    if { $clock } {
      puts $file [get_full_name $net]
    }
  }
  close $file
}

# one path report taken apart: the pins up to the startpoint are the launch clock, those after it the
# data path, the pins of the second half the capture clock
proc path_terms { text start } {
  set terms [dict create launch 0.0 launch_cell 0.0 launch_wire 0.0 data_cell 0.0 data_wire 0.0 \
    capture 0.0 capture_cell 0.0 capture_wire 0.0 crpr 0.0 uncertainty 0.0 check 0.0 slack ""]
  set half 1
  set in_data 0
  set cells {}
  set pins {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if { [regexp {^(-?[0-9.]+) +(-?[0-9.]+) +(clock uncertainty|clock reconvergence pessimism|library hold time|clock gating hold time|output external delay)} \
          $line -> delay time what] } {
      set key [dict get {"clock uncertainty" uncertainty "clock reconvergence pessimism" crpr "library hold time" check
        "clock gating hold time" check "output external delay" check} $what]
      dict set terms $key [expr { [dict get $terms $key] + $delay }]
      continue
    }
    if { [regexp {^(-?[0-9.]+) +data arrival time} $line] } {
      set half 2
      continue
    }
    if { [regexp {^(-?[0-9.]+) +slack} $line -> slack] } {
      dict set terms slack $slack
      continue
    }
    if { ![regexp {^((?:-?[0-9.]+ +)+)([\^v]) +(\S+)(?: +\((\S+)\))?$} $line -> numbers edge pin cell] } {
      continue
    }
    set numbers [regexp -all -inline {\S+} $numbers]
    set delay [lindex $numbers end-1]
    set time [lindex $numbers end]
    set cap [expr { [llength $numbers] == 4 ? [lindex $numbers 0] : "-" }]
    set slew [expr { [llength $numbers] >= 3 ? [lindex $numbers end-2] : "-" }]
    switch $cell {
      in { set part cell }
      out { set part wire }
      default { set part [expr { [get_property [get_pins $pin] direction] eq "output" ? "cell" : "wire" }] }
    }
    set net [expr { $cell in {in out} ? [get_nets -quiet $pin] : [get_nets -quiet -of_objects [get_pins $pin]] }]
    set net [expr { $net eq "" ? "-" : [get_full_name $net] }]
    # a register's output opens the data path; an input port's delay belongs to its launching clock
    if { $half == 1 && $pin eq $start && $part eq "cell" && $cell ne "in" } {
      set in_data 1
    }
    if { $half == 1 && !$in_data } {
      set section launch
      dict set terms launch_$part [expr { [dict get $terms launch_$part] + $delay }]
      dict set terms launch $time
      if { $pin eq $start } {
        set in_data 1
      }
    } elseif { $half == 1 } {
      set section data
      dict set terms data_$part [expr { [dict get $terms data_$part] + $delay }]
      if { $part eq "cell" } {
        lappend cells [file dirname $pin]
      }
    } else {
      set section capture
      dict set terms capture_$part [expr { [dict get $terms capture_$part] + $delay }]
      dict set terms capture $time
    }
    lappend pins [list $section $pin $cell $net $cap $slew $delay $time]
  }
  if { !$in_data || [dict get $terms slack] eq "" } {
    return {}
  }
  return [list $terms $cells $pins]
}

set terms_order {slack launch launch_cell launch_wire data_cell data_wire capture capture_cell capture_wire \
  crpr uncertainty check}
set ends [open $out_dir/${label}_ends.tsv w]
set pin_file [open $out_dir/${label}_pins.tsv w]
set file [open $list_file]
set missing 0
while { [gets $file line] >= 0 } {
  lassign [split $line "\t"] key group clock start
  set end_pin [get_pins -quiet $key]
  if { $end_pin eq "" } {
    set end_pin [get_ports -quiet $key]
  }
  set from [get_pins -quiet $start]
  if { $from eq "" } {
    set from [get_ports -quiet $start]
  }
  if { $end_pin eq "" || $from eq "" } {
    puts $ends [join [list missing $key $group $clock $start] "\t"]
    incr missing
    continue
  }
  with_output_to_variable text {
    report_checks -corner fast -path_delay min -from $from -to $end_pin -path_group $clock \
      -format full_clock_expanded -fields {cap slew} -digits 3
  }
  set parts [path_terms $text $start]
  if { ![llength $parts] } {
    puts $ends [join [list missing $key $group $clock $start] "\t"]
    incr missing
    continue
  }
  lassign $parts terms cells pins
  set values [lmap name $terms_order { format %.3f [dict get $terms $name] }]
  puts $ends [join [concat [list end $key $group $clock $start] $values [list [join $cells ,]]] "\t"]
  foreach pin $pins {
    puts $pin_file [join [concat [list $key] $pin] "\t"]
  }
}
close $file
close $ends
close $pin_file
utl::info FLW 812 "$label: endpoints of $list_file timed into $out_dir/${label}_ends.tsv, $missing without a path"

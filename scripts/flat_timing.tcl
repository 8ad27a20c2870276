# sta -no_init -exit scripts/flat_timing.tcl, with the inputs in the environment

source [file join [file dirname [file normalize [info script]]] sta_common.tcl]

# libraries of the corner
set corner [setting CORNER]
if {$corner ni {slow fast}} {
  error "CORNER is slow or fast, not $corner"
}
set process [dict get {slow SS fast FF} $corner]
set nldm [setting FLOW_HOME]/platforms/asap7/lib/NLDM
set libraries [standard_cell_libraries $process]
# the memories have a single view, used at both corners
lappend libraries $nldm/fakeram7_64x256.lib $nldm/fakeregfile_32x46.lib
foreach library [concat $libraries [setting EXTRA_LIBS none]] {
  if {$library ne "none"} {
    read_liberty $library
  }
}

# netlists, linked flat
set lane_module [setting LANE_MODULE igr_lane]
read_verilog [existing LANE_NETLIST]
if {[info exists ::env(TOP_NETLIST)] && $::env(TOP_NETLIST) ne ""} {
  set design [setting TOP_MODULE impost_igr]
  set instances [setting LANE_INSTANCES "u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7"]
  read_verilog [existing TOP_NETLIST]
  link_design $design
  read_spef [existing TOP_SPEF]
  foreach instance $instances {
    if {[get_cells -quiet $instance] eq ""} {
      error "no partition instance $instance in $design"
    }
    read_spef -path $instance [existing LANE_SPEF]
  }
} else {
  set design $lane_module
  set instances {}
  link_design $design
  read_spef [existing LANE_SPEF]
}
puts "flat: $design at the $corner corner, [llength [get_cells -hierarchical *]] instances"

if {[info exists flat_load_only]} {
  return
}

# constraints of the mode, after the tree
set mode [setting MODE]
set ::clock_tree_built 1
read_sdc [file normalize [setting SDC constraints/$design.$mode.sdc]]
# constraints that hold only where the partitions are seen inside, if the mode has any
set flat_sdc constraints/$design.$mode.flat.sdc
if {[file exists $flat_sdc]} {
  puts "flat: also $flat_sdc"
  read_sdc [file normalize $flat_sdc]
}
set_propagated_clock [all_clocks]

# crossings are bounded by their own checks, so each clock is judged only against itself
set clocks [all_clocks]
if {[llength $clocks] > 1} {
  set groups {}
  foreach clock $clocks {
    lappend groups -group [list $clock]
  }
  set_clock_groups -asynchronous -name flat_crossings {*}$groups
}

proc slack_sum {clock delay} {
  set worst ""
  set total 0.0
  set ends [find_timing_paths -path_group [get_name $clock] -path_delay $delay \
    -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list $worst $total [llength $ends]]
}

set failed 0
set misses {}
foreach clock $clocks {
  set line [format "flat %-6s %-5s %-12s" $corner $mode [get_name $clock]]
  foreach {check delay} {setup max hold min} {
    lassign [slack_sum $clock $delay] worst total count
    if {$count == 0} {
      append line [format "  %s none" $check]
      set failed 1
      continue
    }
    append line [format "  %s wns %8.1f tns %10.1f ends %6d" $check $worst $total $count]
    if {$worst < 0} {
      set failed 1
      lappend misses $clock $delay
    }
  }
  puts $line
}
# the worst endpoints of each miss
foreach {clock delay} $misses {
  foreach end [find_timing_paths -path_group [get_name $clock] -path_delay $delay -group_path_count 5 \
                 -endpoint_path_count 1 -slack_max 0] {
    puts [format "  miss %s %s %8.1f %s" [get_name $clock] $delay [sta::time_sta_ui [$end slack]] \
      [get_full_name [$end pin]]]
  }
}

if {$failed} {
  puts "flat timing: FAIL"
  exit 1
}
puts "flat timing: PASS"

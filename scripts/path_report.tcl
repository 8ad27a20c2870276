# The worst path of one check to one pin in flat timing, with every clock buffer, load and slew:
#   sta -no_init -exit scripts/path_report.tcl
# with the inputs of scripts/flat_timing.tcl (CORNER, MODE, LANE_NETLIST, LANE_SPEF, TOP_NETLIST, TOP_SPEF)
# and PIN (the endpoint) and DELAY (min for hold, max for setup) in the environment. TOP_SPEF may be any
# extraction of the top, so that two extractions of one layout can be compared path by path.

set flat_load_only 1
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]

set ::clock_tree_built 1
read_sdc [file normalize [setting SDC constraints/$design.[setting MODE].sdc]]
set flat_sdc constraints/$design.[setting MODE].flat.sdc
if {[file exists $flat_sdc]} {
  read_sdc [file normalize $flat_sdc]
}
set_propagated_clock [all_clocks]

set delay [setting DELAY]
if {$delay ni {min max}} {
  error "DELAY is min or max, not $delay"
}
set pin [setting PIN]
if {[get_pins -quiet $pin] eq ""} {
  error "no pin $pin"
}
# the path's slack is read before the report, which releases the paths found here
set paths [find_timing_paths -path_delay $delay -to [get_pins $pin] -group_path_count 1]
if {![llength $paths]} {
  error "no timed path to $pin"
}
set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
report_checks -path_delay $delay -to [get_pins $pin] -format full_clock_expanded \
  -fields {cap slew fanout} -digits 1
puts [format "path_report: %s %s slack %.1f ps" $pin $delay $slack]

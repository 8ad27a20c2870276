# laypnr's hold repair also pads endpoints that already meet HOLD_SLACK_MARGIN; with -hold_missed_only
# it mends only the endpoints under the margin (hold report of routing run 10)
if { [info commands ::repair_timing_all_ends] eq "" } {
  rename ::repair_timing ::repair_timing_all_ends
  proc ::repair_timing { args } {
    if { "-recover_power" ni $args } {
      lappend args -hold_missed_only
    }
    ::repair_timing_all_ends {*}$args
  }
}

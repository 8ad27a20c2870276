# sta -no_init -exit scripts/port_reach.tcl: ports that reach no timing endpoint or start from none

source [file join [file dirname [file normalize [info script]]] sta_common.tcl]

# the top reads the partition's view as well
set lane_lib ""
if {[info exists ::env(LANE_LIB)]} {
  set lane_lib $::env(LANE_LIB)
}
read_slow_libraries $lane_lib
read_verilog [existing NETLIST]
link_design [setting MODULE]

# a dangling port buffer or a tie cell ends a trace too, so only registers and ports count
set timed [dict create]
foreach pin [concat [all_registers -data_pins] [all_registers -async_pins] [all_registers -clock_pins] \
               [all_registers -output_pins]] {
  dict set timed [get_full_name $pin] 1
}
foreach port [all_inputs] {
  set reached 0
  foreach end [get_fanout -from $port -endpoints_only -flat] {
    if {[dict exists $timed [get_full_name $end]] || ([$end is_top_level_port] && [get_full_name $end] ne [get_full_name $port])} {
      set reached 1
      break
    }
  }
  if {!$reached} {
    puts "unreached [get_full_name $port]"
  }
}
foreach port [all_outputs] {
  set reached 0
  foreach start [get_fanin -to $port -startpoints_only -flat] {
    if {[dict exists $timed [get_full_name $start]] || ([$start is_top_level_port] && [get_full_name $start] ne [get_full_name $port])} {
      set reached 1
      break
    }
  }
  if {!$reached} {
    puts "unreached [get_full_name $port]"
  }
}
puts "port_reach: done"

# sta -no_init -exit scripts/scan_enable_ties.tcl, with NETLIST and MODULE (and FLOW_HOME, and LANE_LIB
# for the top) in the environment
#
# The shift constraints give the scan flops' D inputs no hold check (the lane inputs, the crossings'
# first stages, the configuration word, and in flat timing every partition flop), on the ground that
# scan_en holds each scan mux on its scan input in that mode. This check follows the SE pin of every
# scan flop (SCAN_CELLS, default SDFH*) back through buffers and inverters, and fails unless it reaches
# the port SCAN_ENABLE (default scan_en) through an even number of inversions, or if the netlist has no
# scan flop.

source [file join [file dirname [file normalize [info script]]] sta_common.tcl]

read_slow_libraries [expr {[info exists ::env(LANE_LIB)] ? $::env(LANE_LIB) : ""}]
read_verilog [existing NETLIST]
link_design [setting MODULE]

set scan_cells [setting SCAN_CELLS SDFH*]
set enable [setting SCAN_ENABLE scan_en]

# the port or cell that drives a pin's net, seen through buffers and inverters, with "inverted" added
# after an odd number of inverters
proc enable_source {pin} {
  set seen 0
  set inverted 0
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return "unconnected"
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0} {
      set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
      if {[llength $ports] == 1} {
        return [string trim "port [get_full_name $ports] [expr {$inverted ? "inverted" : ""}]"]
      }
      return "no driver"
    }
    set cell [get_cells -of_objects [lindex $drivers 0]]
    set master [get_lib_cells -of_objects $cell]
    if {[get_property $master is_inverter]} {
      set inverted [expr {!$inverted}]
    } elseif {![get_property $master is_buffer]} {
      return "[get_property $cell ref_name] [get_full_name $cell]"
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
    if {[incr seen] > 64} {
      return "loop"
    }
  }
}

set flops [get_cells -quiet -hierarchical -filter "ref_name =~ $scan_cells"]
if {[llength $flops] == 0} {
  puts "scan enable ties: FAIL (no $scan_cells cell in [setting MODULE])"
  exit 1
}
set wrong 0
set sources [dict create]
foreach flop $flops {
  set source [enable_source [get_pins -of_objects $flop -filter "lib_pin_name == SE"]]
  dict incr sources [expr {[string match "port *" $source] ? $source : [lindex [split $source] 0]}]
  if {$source ne "port $enable"} {
    incr wrong
    if {$wrong <= 20} {
      puts "[get_full_name $flop]: SE from $source"
    }
  }
}
puts "scan enable ties: [llength $flops] scan flops, SE sources by kind: $sources"
if {$wrong} {
  puts "scan enable ties: FAIL ($wrong scan flops' SE not equal to $enable through buffers and inverters)"
  exit 1
}
puts "scan enable ties: PASS"

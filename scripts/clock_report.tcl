# sta -no_init -exit scripts/clock_report.tcl, normally run by clock_report.py

set flat_load_only 1
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]

# functional clocks on their ports, each behind the port's driver
set_case_analysis 0 [get_ports test_mode]
foreach port [get_ports *clk] {
  set name [get_name $port]
  if {$name ne "scan_clk"} {
    create_clock -name $name -period 1000.0 $port
  }
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_propagated_clock [all_clocks]

# late arrival of the rising edge at every flop, from the clock's port
foreach clock [all_clocks] {
  set name [get_name $clock]
  set count 0
  set low ""
  set high ""
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($name \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $text -> early late]} {
      puts "clock_error $name no rising arrival at [get_full_name $pin]"
      continue
    }
    incr count
    if {$low eq "" || $late < $low} {
      set low $late
      set low_pin [get_full_name $pin]
    }
    if {$high eq "" || $late > $high} {
      set high $late
      set high_pin [get_full_name $pin]
    }
  }
  if {$count == 0} {
    puts "clock_error $name no flops"
    continue
  }
  puts "clock $name $count $low $low_pin $high $high_pin"
}

puts "clock_report: done $corner"

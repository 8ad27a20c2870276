# sta -no_init -exit scripts/gray_bus.tcl, normally run by gray_bus_report.py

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

proc late_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin]"
  }
  return $late
}

# bus table: name, bit count, regular expression of the first synchronizer flops
set table [open [existing GRAY_BUSES]]
set buses {}
while {[gets $table line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend buses $line
  }
}
close $table

set candidates {}
foreach cell [get_cells -hierarchical *stage1*] {
  lappend candidates [get_full_name $cell] $cell
}

foreach bus $buses {
  lassign [regexp -all -inline {\S+} $bus] name bits pattern
  set found 0
  foreach {cell_name cell} $candidates {
    if {![regexp "^$pattern" $cell_name -> bit]} {
      continue
    }
    incr found
    set d [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    set starts [get_fanin -to $d -startpoints_only -flat]
    if {[llength $starts] != 1} {
      puts "gray_error $name $bit $cell_name [llength $starts] startpoints"
      continue
    }
    set start [lindex $starts 0]
    if {[$start is_top_level_port]} {
      puts "gray_error $name $bit $cell_name fed from the port [get_full_name $start]"
      continue
    }
    set ends [find_timing_paths -from $start -to $d -path_delay max]
    if {[llength $ends] != 1} {
      puts "gray_error $name $bit $cell_name no timed path from [get_full_name $start]"
      continue
    }
    set end [lindex $ends 0]
    set launch_clock [get_name [get_property $end startpoint_clock]]
    set points [get_property $end points]
    set arrival [get_property [lindex $points end] arrival]
    # a Gray bit passes buffers and inverters only
    set logic {}
    foreach point [lrange $points 1 end-1] {
      set instance [[get_property $point pin] instance]
      set master [[$instance cell] name]
      if {![regexp {^(BUF|INV|HB|CKBUF|CKINV)} $master] && [get_full_name $instance] ni $logic} {
        lappend logic [get_full_name $instance]
      }
    }
    set capture_clock [get_name [get_property $end endpoint_clock]]
    # a report invalidates the path ends, so the arrivals come last
    set launch [late_arrival $start $launch_clock]
    set capture [late_arrival [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] $capture_clock]
    puts [format "gray %s %s %s %s %s %.2f %.2f %.2f %d" $name $bit \
      [get_full_name [$start instance]] $cell_name $launch_clock \
      $launch [expr {$arrival - $launch}] $capture [llength $logic]]
  }
  if {$found == 0} {
    puts "gray_error $name - no flop matches $pattern"
  }
}

puts "gray_bus: done $corner"

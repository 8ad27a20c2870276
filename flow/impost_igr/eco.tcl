source $::env(IMPOST_IGR_FLOW)/eco_session.tcl
set out $::env(OUT)

# Output ports whose driver is neither a buffer nor an inverter: timing repair removed the port buffers of
# four of them in routing run 5, and sign-off's electrical check wants one between logic and each port.
# Restoring every output buffer at the tree step cost setup through global route's hold repair (routing
# run 6), so only the missing ones come back here, next to their ports.
proc igr_unbuffered_outputs {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL" } {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
      if { $cell eq "" } {
        lappend found [$bterm getName]
      } elseif { ![get_property $cell is_buffer] && ![get_property $cell is_inverter]
                 && ![string match TIE* [$master getName]] } {
        lappend found [$bterm getName]
      }
    }
  }
  return $found
}
set unbuffered [igr_unbuffered_outputs]
puts "$in: [llength $unbuffered] output ports without a buffer: $unbuffered"

# Each memory has a clock buffer of its own from the tree step (post_cts.tcl), and an SRAM moved up the
# tree there stays within 85 ps of the latest core_clk register. Routing can still move a memory past the
# 100 ps skew bound of core_clk (routing run 8: 106 ps flat, at the two memories of u_land1.g_bank[0]).
# The clock buffer of such a memory is made weaker, one size at a time, until its pins are within 90 ps
# of the latest register (late derate included, about 86 ps flat), and the stage stops with an error if
# BUFx2 still leads by more. The register files' write clocks (clkwrite_lane*) are left out, because
# they hang on their partition's clock net and lead by the partition's own tree on purpose.
# test_mode is held low while measuring, so that the arrivals are core_clk's and not scan_clk's.
set memory_lead 90.0
proc igr_memory_clock_lag { buffer latest } {
  set name [get_full_name $buffer]
  set output [get_pins -quiet -of_objects $buffer -filter "direction == output"]
  if { [llength $output] != 1 } {
    utl::error FLW 789 "$name: no single output pin"
  }
  set net [get_nets -quiet -of_objects $output]
  if { $net eq "" } {
    utl::error FLW 789 "$name: output pin has no net"
  }
  set earliest ""
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if { ![string match fake* [get_property [get_cells -of_objects $pin] ref_name]] } {
      utl::error FLW 789 "$name: drives [get_full_name $pin], which is no memory clock pin"
    }
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] } {
      utl::error FLW 789 "$name: no arrival at [get_full_name $pin]"
    }
    if { $earliest eq "" || $arrival < $earliest } {
      set earliest $arrival
    }
  }
  if { $earliest eq "" } {
    utl::error FLW 789 "$name: drives no memory clock pin"
  }
  return [expr { $latest - $earliest }]
}
set_case_analysis 0 [get_ports test_mode]
set latest_register 0.0
foreach pin [all_registers -clock_pins -rise_clock [get_clocks core_clk] -edge_triggered] {
  set latest_register [expr { max($latest_register, [get_property $pin arrival_max_rise]) }]
}
set early_memories {}
set memory_buffers [get_cells -quiet clkmem_*]
if { ![llength $memory_buffers] } {
  utl::error FLW 789 "no memory clock buffer (clkmem_*) found"
}
foreach buffer $memory_buffers {
  set lead [igr_memory_clock_lag $buffer $latest_register]
  if { $lead > $memory_lead } {
    lappend early_memories $buffer
    utl::info FLW 787 [format "%s: memory clock %.1f ps ahead of the latest register" [get_full_name $buffer] $lead]
  }
}
unset_case_analysis [get_ports test_mode]

# Hold is mended here to 10 ps on OpenROAD's extraction of the routed database, where the tree steps mend
# only checks under their own margin. The layout tool's own extraction read the worst memory input 8 ps
# better than OpenROAD's (extraction record 1: 4.4 against 3.3 fF of wire on one net of that path), and
# sign-off's figure followed OpenROAD's, so these rounds no longer read the layout tool's.
set hold_margin 10
if { $setup >= 0 && $hold >= $hold_margin && $electrical == 0 && ![llength $unbuffered] && ![llength $early_memories] } {
  file copy -force $::env(IGR_TOP_RESULTS)/$in.odb $::env(IGR_TOP_RESULTS)/$out.odb
  write_sdc $::env(IGR_TOP_RESULTS)/$out.sdc
  exit
}

source $::env(IMPOST_IGR_FLOW)/parasitics.tcl
set_dont_use $::env(DONT_USE)
source $::env(FASTROUTE_TCL)
remove_fillers

global_route -start_incremental
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# A net that misses its slew or load limit on a wire more than twice its pins' span plus 20 um took a
# detour round the register file row, which resizing can't mend (routing run 8: 412 ps on a 46 um
# net wired over 300 um). Its wire is taken off so that the incremental routes give it a new path.
proc igr_detoured_nets { limits dbu } {
  set found {}
  foreach line [split $limits "\n"] {
    if { [string first VIOLATED $line] < 0 } {
      continue
    }
    if { ![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} [string trim $line] -> name] } {
      utl::error FLW 784 "cannot read the limit report line '$line'"
    }
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      set pin [get_ports -quiet $name]
    }
    if { $pin eq "" } {
      utl::error FLW 784 "no pin or port $name, named by the limit report"
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if { $net eq "NULL" } {
      utl::error FLW 784 "no net on $name, named by the limit report"
    }
    if { [lsearch -exact $found $net] >= 0 || [$net getWire] eq "NULL" } {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if { $ok } {
        lappend xs $x
        lappend ys $y
      }
    }
    if { [llength $xs] < 2 } {
      continue
    }
    set span [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu) }]
    set length [expr { [[$net getWire] getLength] / double($dbu) }]
    if { $length > 2 * $span + 20 } {
      utl::info FLW 786 [format "%s: wire of %.1f um for a span of %.1f um taken off" [$net getName] $length $span]
      lappend found $net
    }
  }
  return $found
}
set detoured [igr_detoured_nets $limits $dbu]
foreach name $unbuffered {
  set bterm [[ord::get_db_block] findBTerm $name]
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  # a point 3 um inside the core from the pin, on the side that the pin lies on
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  set core [[ord::get_db_block] getCoreArea]
  lassign [lmap v [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr { $v / double($dbu) } }] \
    core_x0 core_y0 core_x1 core_y1
  set x [expr { min(max($x, $core_x0 + 3), $core_x1 - 3) }]
  set y [expr { min(max($y, $core_y0 + 3), $core_y1 - 3) }]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_ports $name] -location [list $x $y] \
    -buffer_name port_buffer]
  set_dont_touch $buffer
  utl::info FLW 785 "$name: port buffer [get_full_name $buffer] at $x $y"
}
foreach net $detoured {
  odb::dbWire_destroy [$net getWire]
}
source $::env(IMPOST_IGR_FLOW)/gate_enables.tcl
foreach net [igr_copy_enable_logic 20] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
set_case_analysis 0 [get_ports test_mode]
foreach buffer $early_memories {
  foreach master {BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L} {
    if { [catch { replace_cell $buffer $master } message] } {
      utl::error FLW 788 "[get_full_name $buffer]: cannot change to $master: $message"
    }
    set lead [igr_memory_clock_lag $buffer $latest_register]
    if { $lead <= $memory_lead } {
      break
    }
  }
  # the tree step sets each memory's lead, so one still over the bound here is a tree step fault
  if { $lead > $memory_lead } {
    utl::error FLW 788 [format "%s: still %.1f ps ahead of the latest register as %s" [get_full_name $buffer] $lead $master]
  }
  utl::info FLW 788 [format "%s: now %s, %.1f ps ahead" [get_full_name $buffer] $master $lead]
  foreach iterm [[sta::sta_to_db_inst $buffer] getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
unset_case_analysis [get_ports test_mode]
repair_design
if { $setup < 0 || $hold < $hold_margin } {
  source $::env(REPAIR_OPTIONS_TCL)
  repair_timing -setup_margin 0 -hold_margin $hold_margin
  # the hold buffers come after the slew repair, and some drive long nets into the partitions' pins
  repair_design
}
detailed_placement
global_route -end_incremental

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(ECO)/${out}_drc.rpt \
  -droute_end_iter 64 -verbose 1
set fillers {}
foreach flavor {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fillers
check_placement
global_connect

# the step's recipe extracts the written database in a session of its own (eco_def.tcl, then
# scripts/rcx_extract.tcl) and reports it there
write_db $::env(IGR_TOP_RESULTS)/$out.odb
write_sdc $::env(IGR_TOP_RESULTS)/$out.sdc

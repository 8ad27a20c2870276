source $::env(IMPOST_IGR_ROOT)/flow/impost_igr/stage_report.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set row [[lindex [$block getRows] 0] getSite]

proc is_repeater { inst } {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

# the repeaters of a tree that drive registers, found from its root net; the partitions' pins
# are balanced against their own trees and lead the registers, so they are no leaves here
proc register_leaves { root } {
  set leaves {}
  set nets [list $root]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_repeater $inst] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend nets [$output getNet]
          }
        }
      } elseif { [[$inst getMaster] isSequential] && [[$inst getMaster] getType] eq "CORE" } {
        set drives_register 1
      }
    }
    set driver [$net getFirstOutput]
    if { $drives_register && $driver ne "NULL" && [is_repeater [$driver getInst]] } {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

proc input_net { inst } {
  foreach input [$inst getITerms] {
    if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
      return [$input getNet]
    }
  }
  return NULL
}

proc centre { box } {
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# each memory is clocked by a buffer of its own on the net above the nearest leaf repeater, so
# that it runs one stage ahead of the registers that drive it and its 50 ps of input hold is met by
# the clock lead; the 25 fF clock pins would slow a shared net and the leaves behind it
set leaves_of [dict create]
set pins_of [dict create]
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin net_name
  dict lappend pins_of [list $inst_name $net_name] $pin
}
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set joined 0
dict for {key pins} $pins_of {
  lassign $key inst_name net_name
  if { ![dict exists $leaves_of $net_name] } {
    dict set leaves_of $net_name [register_leaves [$block findNet $net_name]]
  }
  set memory [$block findInst $inst_name]
  set iterm [$memory findITerm [lindex $pins 0]]
  lassign [centre [$iterm getBBox]] x y
  set best ""
  set best_distance ""
  foreach leaf [dict get $leaves_of $net_name] {
    lassign [centre [$leaf getBBox]] leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 761 "no leaf repeater on $net_name for $inst_name"
  }

  set feed [input_net $best]
  set above [$feed getFirstOutput]
  if { $above ne "NULL" && [is_repeater [$above getInst]] } {
    set feed [input_net [$above getInst]]
  }

  set name clkmem_$joined
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$memory findITerm $pin] connect $net
  }
  $buffer setLocation [expr { round($x) }] [expr { round($y) }]
  $buffer setPlacementStatus PLACED
  incr joined
}
utl::info FLW 762 "$joined memories clocked one stage ahead of the leaves"

# a buffer at each clock and test port, beside its pin; the builder starts the trees at the
# muxes, and test_mode has case analysis, which the port buffering passes over
set margin_x [expr { 20 * [$row getWidth] }]
set margin_y [expr { 4 * [$row getHeight] }]
set ports [lsort [lmap port [$block getBTerms] {
  set name [$port getName]
  if { ![string match *clk $name] && $name ne "test_mode" } { continue }
  set name
}]]
foreach name $ports {
  set port [$block findBTerm $name]
  set net [$port getNet]
  set loads [lmap iterm [$net getITerms] { $iterm getInst }]
  if { [llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]] } {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell BUFx6f_ASAP7_75t_L -buffer_name ${name}_buf \
    -net_name ${name}_buffered
  set buffer [[lindex [$net getITerms] 0] getInst]
  set box [[lindex [$port getBPins] 0] getBBox]
  set master [$buffer getMaster]
  set x [expr { max([$core xMin] + $margin_x, min([$core xMax] - $margin_x - [$master getWidth], ([$box xMin] + [$box xMax]) / 2)) }]
  set y [expr { max([$core yMin] + $margin_y, min([$core yMax] - $margin_y - [$master getHeight], ([$box yMin] + [$box yMax]) / 2)) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  # a lane clock's buffer stays in the strip under its partition, beside the lane_clk pin: out of the
  # strip its detour costs 80 ps, which every lane input would then pay in hold buffers
  if { [regexp {^lane(\d+)_} $name -> lane] } {
    [$block findGroup strip_lane$lane] addInst $buffer
  }
}
global_connect
detailed_placement

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(IMPOST_IGR_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 1
report_worst_slack -max
report_worst_slack -min

repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

top_stage_report cts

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

# Each memory is clocked by a buffer of its own, so that its 25 fF clock pins do not slow a shared
# net and the leaves behind it. A register file's write port takes its clock from the net that feeds
# its lane's partition, because its write data comes from the partition's output registers, which are
# clocked a whole partition tree later. The SRAMs and the register files' read ports start on the net
# above their nearest leaf repeater, and the SRAMs then climb their branch as set out further down.
set lanes_per_aligner 0
foreach entry $::memory_clock_pins {
  if { [regexp {u_regfile(\d+)\.} [lindex $entry 0] -> index] } {
    set lanes_per_aligner [expr { max($lanes_per_aligner, $index + 1) }]
  }
}

proc lane_of_regfile { name per_aligner } {
  if { ![regexp {u_align(\d+)\..*u_regfile(\d+)\.} $name -> aligner index] } {
    utl::error FLW 765 "cannot tell the lane of register file $name from its name"
  }
  return [expr { $aligner * $per_aligner + $index }]
}

# the block output behind a net, through repeaters
proc block_driver { net } {
  while { $net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL" } {
    set inst [$driver getInst]
    if { [[$inst getMaster] isBlock] } {
      return [$inst getName]
    }
    if { ![is_repeater $inst] } {
      return ""
    }
    set net [input_net $inst]
  }
  return ""
}

set leaves_of [dict create]
set pins_of [dict create]
set writes_of [dict create]
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin net_name
  if { $pin eq "wclk" } {
    dict lappend writes_of [lane_of_regfile $inst_name $lanes_per_aligner] $inst_name
  } else {
    dict lappend pins_of [list $inst_name $net_name] $pin
  }
}
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

# register file writes, one buffer a lane on the partition's clock net
dict for {lane names} $writes_of {
  set partition [$block findInst u_lane$lane]
  if { $partition eq "NULL" || ![[$partition getMaster] isBlock] } {
    utl::error FLW 766 "no partition u_lane$lane for register files $names"
  }
  set feed [[$partition findITerm core_clk] getNet]
  if { $feed eq "NULL" } {
    utl::error FLW 766 "u_lane$lane/core_clk has no net"
  }
  set x 0
  set y 0
  foreach name $names {
    set memory [$block findInst $name]
    set source [block_driver [[$memory findITerm {wdata_in[0]}] getNet]]
    if { $source ne "u_lane$lane" } {
      utl::error FLW 767 "$name is written from '$source', not from u_lane$lane"
    }
    lassign [centre [[$memory findITerm wclk] getBBox]] pin_x pin_y
    set x [expr { $x + $pin_x }]
    set y [expr { $y + $pin_y }]
  }
  set name clkwrite_lane$lane
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach name $names {
    [[$block findInst $name] findITerm wclk] connect $net
  }
  lassign [centre [[$partition findITerm core_clk] getBBox]] pin_x pin_y
  set count [llength $names]
  $buffer setLocation [expr { round(($x / $count + $pin_x) / 2) }] [expr { round(($y / $count + $pin_y) / 2) }]
  $buffer setPlacementStatus PLACED
}
utl::info FLW 768 "[dict size $writes_of] lanes' register files write on their partition's clock net"

set joined 0
set memory_feeds {}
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
  if { [[$memory getMaster] getName] eq "fakeram7_64x256" } {
    lappend memory_feeds [list $buffer $memory $pins [dict get $leaves_of $net_name]]
  }
  incr joined
}
utl::info FLW 762 "$joined memory clock buffers on the net above their nearest leaf"

# SRAM feeds: each SRAM climbs its own branch, one repeater at a time, until the hold checks at its
# inputs clear the repair margin by 5 ps. It stops at the last net whose arrival keeps it within 85 ps
# of the latest core_clk register (flat skew limit 100 ps), and at a feed driven more than 60 um away:
# a farther feed leaves either a long stub on the tree or a long and slow memory net.
proc pin_arrival { pin } {
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] } {
    utl::error FLW 763 "no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

proc memory_arrival { memory pins } {
  return [pin_arrival [get_pins [$memory getName]/[lindex $pins 0]]]
}

# worst hold slack into a memory's inputs, and from its outputs
proc hold_slacks { memory pins } {
  set inputs [lmap iterm [$memory getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in $pins } { continue }
    get_pins [$memory getName]/[[$iterm getMTerm] getName]
  }]
  set path [find_timing_paths -to $inputs -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if { $path eq "" } {
    utl::error FLW 769 "no hold check at the inputs of [$memory getName]"
  }
  set slacks [list [get_property $path slack]]
  set path [find_timing_paths -from [get_cells [$memory getName]] -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if { $path eq "" } {
    utl::error FLW 769 "no hold check behind [$memory getName]"
  }
  lappend slacks [get_property $path slack]
}

proc move_feed { buffer net location } {
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  $buffer setLocation {*}$location
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set latest 0.0
foreach pin [all_registers -clock_pins -rise_clock [get_clocks core_clk] -edge_triggered] {
  set latest [expr { max($latest, [pin_arrival $pin]) }]
}
set skew_lead_ps 85.0
set hold_goal_ps [expr { $::env(HOLD_SLACK_MARGIN) + 5.0 }]
set floor [expr { $latest - $skew_lead_ps }]
set reach [expr { 60 * [$block getDbUnitsPerMicron] }]

set feed_plan {}
foreach entry $memory_feeds {
  lassign $entry buffer memory pins leaves
  lassign [centre [[$memory findITerm [lindex $pins 0]] getBBox]] x y

  # where the net above the nearest leaf is high in the tree, the SRAM would lead the latest register
  # by more than the skew allows: its feed moves to the input, then the output, of the nearest leaves in
  # turn, until one arrives late enough
  set location [list [expr { round($x) }] [expr { round($y) }]]
  estimate_parasitics -placement
  if { [memory_arrival $memory $pins] < $floor } {
    set by_distance {}
    foreach leaf $leaves {
      lassign [centre [$leaf getBBox]] leaf_x leaf_y
      lappend by_distance [list [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }] $leaf]
    }
    set moved 0
    foreach item [lrange [lsort -integer -index 0 $by_distance] 0 7] {
      set leaf [lindex $item 1]
      set lower [list [input_net $leaf]]
      foreach output [$leaf getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend lower [$output getNet]
        }
      }
      foreach net $lower {
        move_feed $buffer $net $location
        estimate_parasitics -placement
        if { [memory_arrival $memory $pins] >= $floor } {
          set moved 1
          break
        }
      }
      if { $moved } {
        break
      }
    }
    if { !$moved } {
      utl::error FLW 770 "[$memory getName] leads the latest register by more than $skew_lead_ps ps on the feeds of its eight nearest leaves"
    }
  }

  set tries {}
  set net [[$buffer findITerm A] getNet]
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    lassign [centre [$inst getBBox]] driver_x driver_y
    if { [llength $tries] && abs($driver_x - $x) + abs($driver_y - $y) > $reach } {
      break
    }
    lappend tries [list $net [list [expr { round($x) }] [expr { round($y) }]]]
    if { ![is_repeater $inst] } {
      break
    }
    set net [input_net $inst]
  }

  # the read data launches earlier too, so the climb weighs the hold behind the memory as well
  set best ""
  set level 0
  foreach try $tries {
    move_feed $buffer {*}$try
    estimate_parasitics -placement
    if { [memory_arrival $memory $pins] < $floor } {
      break
    }
    lassign [hold_slacks $memory $pins] into out_of
    set score [expr { min($into, $out_of) }]
    if { $best eq "" || $score > [lindex $best 1] } {
      set best [list $try $score $level]
    }
    if { $into >= $hold_goal_ps } {
      break
    }
    incr level
  }
  if { $best eq "" } {
    set best [list [lindex $tries 0] "" 0]
  }
  move_feed $buffer {*}[lindex $best 0]
  lappend feed_plan [list $buffer $memory $pins [lindex $best 2]]
}
estimate_parasitics -placement
foreach entry $feed_plan {
  lassign $entry buffer memory pins level
  lassign [hold_slacks $memory $pins] into out_of
  utl::info FLW 764 [format "%s: %s clocked at %.1f ps from %s, %d levels up, hold %.1f ps in and %.1f ps out, latest register %.1f ps" \
    [$buffer getName] [$memory getName] [memory_arrival $memory $pins] [[[$buffer findITerm A] getNet] getName] $level \
    $into $out_of $latest]
}

# scan_clk was held low until now, yet the repairs may have buffered its long net for slew: those
# repeaters go, their loads join the port's net again, and the shift-mode branches below replace them
set port_net [[$block findBTerm scan_clk] getNet]
set scan_repeaters {}
set scan_leaves {}
set nets [list [list $port_net 0]]
while { [llength $nets] } {
  lassign [lindex $nets 0] net inverted
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_repeater $inst] } {
      lappend scan_repeaters $inst
      set flip [string match *INV* [[$inst getMaster] getName]]
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend nets [list [$output getNet] [expr { $inverted ^ $flip }]]
        }
      }
    } else {
      if { $inverted } {
        utl::error FLW 774 "scan_clk reaches [$inst getName] inverted"
      }
      lappend scan_leaves $iterm
    }
  }
}
foreach iterm $scan_leaves {
  if { [$iterm getNet] ne $port_net } {
    $iterm disconnect
    $iterm connect $port_net
  }
}
foreach inst $scan_repeaters {
  set outputs [lmap iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } { continue }
    $iterm getNet
  }]
  odb::dbInst_destroy $inst
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
}
utl::info FLW 775 "[llength $scan_repeaters] repeaters taken off scan_clk"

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

# Shift mode: scan_clk runs from its east pin to the core mux at the north centre, the hclk mux on the
# west edge and the partitions' own lane muxes. Each of these loads gets a buffer of its own beside it.
set units [$block getDbUnitsPerMicron]
set scan_port_buffer [[lindex [[[$block findBTerm scan_clk] getNet] getITerms] 0] getInst]
set scan_net [[$scan_port_buffer findITerm Y] getNet]
set loads_of [dict create]
foreach iterm [$scan_net getITerms] {
  if { [$iterm isInputSignal] } {
    dict lappend loads_of [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }
}
set scan_branches [dict create]
set branch_buffers [dict create]
set partitions {}
dict for {inst_name pins} $loads_of {
  set inst [$block findInst $inst_name]
  lassign [centre [[$inst findITerm [lindex $pins 0]] getBBox]] x y
  if { [[$inst getMaster] isBlock] } {
    # north of the partition, whose pins are on its north edge
    set y [expr { [[$inst getBBox] yMax] + 2 * [$row getHeight] }]
    lappend partitions $inst_name
  } else {
    # the muxes take their functional clock from the port buffers placed above
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" } { continue }
      if { [string match core_clk* [$net getName]] } { set core_mux $inst_name }
      if { [string match hclk* [$net getName]] } { set hclk_mux $inst_name }
    }
  }
  set name [regsub -all {[^A-Za-z0-9]} $inst_name {}]
  insert_buffer -load_pins [lmap pin $pins { get_pins $inst_name/$pin }] -buffer_cell BUFx12f_ASAP7_75t_L \
    -location [list [expr { double($x) / $units }] [expr { double($y) / $units }]] \
    -buffer_name scan_clk_$name -net_name scan_clk_$name
  set branch_net [[$inst findITerm [lindex $pins 0]] getNet]
  dict set scan_branches $inst_name [$branch_net getName]
  dict set branch_buffers $inst_name [[$branch_net getFirstOutput] getInst]
}
if { [llength $partitions] != 8 || ![info exists core_mux] || ![info exists hclk_mux] } {
  utl::error FLW 773 "scan_clk loads are not the two clock muxes and eight partitions: [dict keys $loads_of]"
}
set partitions [lsort $partitions]

# The branch buffers hang on a trunk of repeaters that runs west from the port along the north edges
# of the partitions, one every 80 um, each tap driving the branches near it and the tap west of it.
# The core mux's branch, 150 um north of the trunk, gets a repeater half way. The trees are built
# already, so the trunk is placed here and not by a repair that would also buffer them.
set partition_top 0
foreach partition $partitions {
  set partition_top [expr { max($partition_top, [[[$block findInst $partition] getBBox] yMax]) }]
}
set trunk_y [expr { double($partition_top) / $units + 3.0 }]

set core_buffer [dict get $branch_buffers $core_mux]
lassign [$core_buffer getLocation] core_x core_y
insert_buffer -load_pins [get_pins [$core_buffer getName]/A] -buffer_cell BUFx12f_ASAP7_75t_L \
  -location [list [expr { double($core_x) / $units }] [expr { ($trunk_y + double($core_y) / $units) / 2 }]] \
  -buffer_name scan_clk_rise -net_name scan_clk_rise
set riser [[[$core_buffer findITerm A] getNet] getFirstOutput]

set tap_loads {}
dict for {inst_name buffer} $branch_buffers {
  if { $inst_name eq $core_mux } {
    set buffer [$riser getInst]
  }
  lassign [$buffer getLocation] x y
  lappend tap_loads [list [expr { double($x) / $units }] "[$buffer getName]/A"]
}
set previous {}
set tap_x 40.0
set core_right [expr { double([[$block getCoreArea] xMax]) / $units }]
while { $tap_x < $core_right } {
  set pins $previous
  foreach entry $tap_loads {
    lassign $entry x pin
    if { ($x >= $tap_x - 40.0 || $tap_x == 40.0) && $x < $tap_x + 40.0 } {
      lappend pins $pin
    }
  }
  if { [llength $pins] } {
    set name [format scan_clk_trunk%03d [expr { int($tap_x) }]]
    insert_buffer -load_pins [lmap pin $pins { get_pins $pin }] -load_pins_on_diff_nets \
      -buffer_cell BUFx12f_ASAP7_75t_L -location [list $tap_x $trunk_y] -buffer_name $name -net_name $name
    set load_inst [$block findInst [lindex [split [lindex $pins 0] /] 0]]
    set tap [[[[$load_inst findITerm A] getNet] getFirstOutput] getInst]
    set previous [list "[$tap getName]/A"]
  }
  set tap_x [expr { $tap_x + 80.0 }]
}
detailed_placement
estimate_parasitics -placement

# Every tree then gets scan_clk at the time that the core tree's registers do: the hclk branch is
# delayed to the core registers' mean arrival, and each partition's branch to the arrival at the
# partition's core_clk pin, since the partition balances its two trees for equal pin arrivals.
proc scan_arrival { pin } {
  with_output_to_variable text { report_arrival -scene slow -digits 1 $pin }
  if { [regexp {\(scan_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late] } {
    return $late
  }
  utl::error FLW 771 "no scan_clk arrival at [get_full_name $pin]: $text"
}

proc mean_scan_arrival { clock step } {
  set pins [all_registers -clock_pins -rise_clock [get_clocks $clock] -edge_triggered]
  set total 0.0
  set count 0
  for { set i 0 } { $i < [llength $pins] } { incr i $step } {
    set total [expr { $total + [scan_arrival [lindex $pins $i]] }]
    incr count
  }
  return [expr { $total / $count }]
}

proc delay_branch { net count } {
  for { set i 0 } { $i < $count } { incr i } {
    insert_buffer -net $net -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_clk_delay -net_name scan_clk_delayed
  }
}

# a delay buffer adds about 35 ps, so each round closes most of a gap without passing it
set step_ps 45.0
set tolerance_ps 20.0
for { set round 0 } { $round < 16 } { incr round } {
  set core_time [mean_scan_arrival core_clk 97]
  set hclk_time [mean_scan_arrival hclk 23]
  set moves 0
  if { $hclk_time - $core_time > $tolerance_ps } {
    delay_branch [dict get $scan_branches $core_mux] [expr { max(1, int(($hclk_time - $core_time) / $step_ps)) }]
    incr moves
  } elseif { $core_time - $hclk_time > $tolerance_ps } {
    delay_branch [dict get $scan_branches $hclk_mux] [expr { max(1, int(($core_time - $hclk_time) / $step_ps)) }]
    incr moves
  }
  set leads {}
  foreach partition $partitions {
    set lead [expr { [scan_arrival [get_pins $partition/core_clk]] - [scan_arrival [get_pins $partition/scan_clk]] }]
    lappend leads [format %.0f $lead]
    if { $lead > $tolerance_ps } {
      delay_branch [dict get $scan_branches $partition] [expr { max(1, int($lead / $step_ps)) }]
      incr moves
    }
  }
  utl::info FLW 772 [format "scan_clk round %d: core registers %.1f ps, hclk registers %.1f ps, partition leads %s" \
    $round $core_time $hclk_time $leads]
  if { !$moves } {
    break
  }
  estimate_parasitics -placement
}
detailed_placement

# the port budgets count from the mean arrivals of the finished trees
source $::env(IMPOST_IGR_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 1
report_worst_slack -max
report_worst_slack -min

# scan order by clock arrival, on the finished trees
source $::env(IMPOST_IGR_ROOT)/flow/impost_igr/scan_order.tcl
estimate_parasitics -placement
report_worst_slack -min

repair_design_helper

# the database that timing repair starts from, read by the hold report
write_db $::env(RESULTS_DIR)/4_1_pre_repair.odb
source $::env(REPAIR_OPTIONS_TCL)
repair_timing_helper

# Every input port drives a buffer of its own, which sign-off asks of each port. The repairs may have
# taken one out, so any port without one gets it back, beside its pin, and all are kept from here on.
set margin_x [expr { 20 * [$row getWidth] }]
set margin_y [expr { 4 * [$row getHeight] }]
set port_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if { [$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set loads [lmap iterm [$net getITerms] { $iterm getInst }]
  if { [llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]] } {
    set name [regsub -all {[^A-Za-z0-9]} [$port getName] {_}]
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_$name -net_name port_$name
    set buffer [[lindex [$net getITerms] 0] getInst]
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr { max([[$block getCoreArea] xMin] + $margin_x, min([[$block getCoreArea] xMax] - $margin_x, ([$box xMin] + [$box xMax]) / 2)) }]
    set y [expr { max([[$block getCoreArea] yMin] + $margin_y, min([[$block getCoreArea] yMax] - $margin_y, ([$box yMin] + [$box yMax]) / 2)) }]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr port_buffers
  }
  [[lindex [$net getITerms] 0] getInst] setDoNotTouch 1
}
utl::info FLW 776 "$port_buffers input ports buffered again"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

top_stage_report cts

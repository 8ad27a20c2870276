# Each top chain keeps its flops, ports and domain, but is stitched again once the tree is built: the
# flops on one leaf clock net follow each other, nearest first, and the leaf groups run from the latest
# clock arrival to the earliest, so that a hop between groups gains the difference in arrival instead
# of losing it. Groups whose arrivals lie within 5 ps of the latest one left are taken nearest first,
# which keeps the wire short where the order of arrivals is no more than estimate noise.
set block [ord::get_db_block]
set arrival_band_ps 5.0

# buffers and inverters; repair may have put inverter pairs on a hop
proc chain_repeater { inst } {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc chain_inverter { inst } {
  regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

# the scan inputs and the scan_out port behind a net, through repeaters, none of them inverting
proc chain_loads { net { inverted 0 } } {
  set found {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]] } {
      lappend found [list port [$bterm getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI" } {
      lappend found [list flop $inst $inverted]
    } elseif { [[$inst getMaster] isBlock] } {
      if { [string match scan_in* [[$iterm getMTerm] getName]] } {
        lappend found [list block $inst $inverted]
      }
    } elseif { [chain_repeater $inst] } {
      set output [$inst findITerm Y]
      if { [$output getNet] ne "NULL" } {
        lappend found {*}[chain_loads [$output getNet] [expr { $inverted ^ [chain_inverter $inst] }]]
      }
    }
  }
  return $found
}

# late arrival of the functional clock at the slow corner, as the tree step reads it; the pin
# property takes the latest of every clock and edge, scan_clk's included, and sorts poorly
proc scan_clock_arrival { inst } {
  set pin [get_pins [$inst getName]/CLK]
  with_output_to_variable text { report_arrival -scene slow -digits 1 $pin }
  foreach {match clock late} [regexp -all -inline {\((\w+) \^\) r [-0-9.]+:([-0-9.]+)} $text] {
    if { $clock ne "scan_clk" } {
      return $late
    }
  }
  utl::error FLW 942 "scan_order: no functional clock arrival at [$inst getName]/CLK: $text"
}

proc flop_centre { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
}

proc hop_length { from to } {
  lassign [flop_centre $from] x0 y0
  lassign [flop_centre $to] x1 y1
  expr { abs($x1 - $x0) + abs($y1 - $y0) }
}

# nearest neighbour order of a list of units, from a point
proc nearest_order { units x y } {
  set order {}
  while { [llength $units] } {
    set best 0
    set best_distance ""
    set index 0
    foreach unit $units {
      lassign [flop_centre [lindex $unit 0]] ux uy
      set distance [expr { abs($ux - $x) + abs($uy - $y) }]
      if { $best_distance eq "" || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend order $unit
    lassign [flop_centre [lindex $unit end]] x y
  }
  return $order
}

# top chains, traced from their scan_in ports; partition chains pass through a block and are left alone
set chains {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] || [$bterm getNet] eq "NULL" } {
    continue
  }
  set loads [chain_loads [$bterm getNet]]
  if { [llength $loads] != 1 } {
    utl::error FLW 943 "scan_order: scan_in\[$index\] reaches [llength $loads] scan inputs"
  }
  lassign [lindex $loads 0] kind inst inverted
  if { $kind eq "block" } {
    continue
  }
  if { $kind ne "flop" } {
    utl::error FLW 943 "scan_order: scan_in\[$index\] reaches no flop"
  }
  set input_net [[$inst findITerm SI] getNet]
  set members {}
  while 1 {
    lappend members $inst
    if { [llength $members] > 1000000 } {
      utl::error FLW 944 "scan_order: chain $index does not end"
    }
    set loads [chain_loads [[$inst findITerm QN] getNet]]
    if { [llength $loads] != 1 } {
      utl::error FLW 944 "scan_order: [$inst getName] feeds [llength $loads] scan inputs"
    }
    lassign [lindex $loads 0] kind next inverted
    if { $inverted } {
      utl::error FLW 941 "scan_order: the hop from [$inst getName] inverts"
    }
    if { $kind eq "port" } {
      if { $next ne "scan_out\[$index\]" } {
        utl::error FLW 944 "scan_order: chain $index ends at $next"
      }
      break
    }
    if { $kind ne "flop" } {
      utl::error FLW 944 "scan_order: chain $index runs into [$next getName]"
    }
    set inst $next
  }
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set out_buffer [[lindex [[$out_port getNet] getITerms] 0] getInst]
  lappend chains [list $index $input_net $out_buffer $members]
}
if { ![llength $chains] } {
  utl::error FLW 945 "scan_order: no top chain found"
}

# the driver of a net through buffers
proc source_instance { net } {
  while { [set driver [$net getFirstOutput]] ne "NULL" } {
    set inst [$driver getInst]
    if { ![chain_repeater $inst] } {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc register_clocks { inst } {
  lsort [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] { get_name $clock }]
}

# a flop whose D comes straight from a block or from a register of another clock
proc first_stage { inst } {
  set source [source_instance [[$inst findITerm D] getNet]]
  if { $source eq "NULL" } {
    return 0
  }
  if { [[$source getMaster] isBlock] } {
    return 1
  }
  expr { [[$source getMaster] isSequential] && [register_clocks $source] ne [register_clocks $inst] }
}

set old_length 0.0
set new_length 0.0
set hops 0
set level_hops 0
set hop_repeaters {}
foreach chain $chains {
  lassign $chain index input_net out_buffer members

  # a synchronizer's first stage and the second stage behind it stay together, so that no chain
  # ends on a first stage
  set units {}
  set count [llength $members]
  for { set i 0 } { $i < $count } { incr i } {
    set inst [lindex $members $i]
    set unit [list $inst]
    if { $i + 1 < $count && [first_stage $inst] } {
      set next [lindex $members [expr { $i + 1 }]]
      if { [source_instance [[$next findITerm D] getNet]] eq $inst } {
        lappend unit $next
        incr i
      }
    }
    lappend units $unit
  }

  set groups [dict create]
  foreach unit $units {
    dict lappend groups [[[lindex $unit 0] findITerm CLK] getNet] $unit
  }
  set arrival_of [dict create]
  dict for {net group} $groups {
    dict set arrival_of $net [scan_clock_arrival [lindex $group 0 0]]
  }

  # groups latest first; within the band of the latest left, the nearest group goes next
  set left [lsort -real -decreasing -stride 2 -index 1 $arrival_of]
  lassign [flop_centre [lindex $members 0]] x y
  set order {}
  while { [llength $left] } {
    set latest [lindex $left 1]
    set best ""
    set best_distance ""
    foreach {net arrival} $left {
      if { $arrival < $latest - $arrival_band_ps } {
        break
      }
      foreach unit [dict get $groups $net] {
        lassign [flop_centre [lindex $unit 0]] ux uy
        set distance [expr { abs($ux - $x) + abs($uy - $y) }]
        if { $best_distance eq "" || $distance < $best_distance } {
          set best $net
          set best_distance $distance
        }
      }
    }
    foreach unit [nearest_order [dict get $groups $best] $x $y] {
      lappend order {*}$unit
    }
    lassign [flop_centre [lindex $order end]] x y
    set position [lsearch -exact $left $best]
    set left [lreplace $left $position [expr { $position + 1 }]]
  }
  if { [llength $order] != $count || [lsort $order] ne [lsort $members] } {
    utl::error FLW 946 "scan_order: chain $index lost or gained flops"
  }

  for { set i 1 } { $i < $count } { incr i } {
    set old_length [expr { $old_length + [hop_length [lindex $members [expr { $i - 1 }]] [lindex $members $i]] }]
    set from [lindex $order [expr { $i - 1 }]]
    set to [lindex $order $i]
    set new_length [expr { $new_length + [hop_length $from $to] }]
    incr hops
    if { [[$from findITerm CLK] getNet] eq [[$to findITerm CLK] getNet] } {
      incr level_hops
    }
  }

  # stitch: port buffer, flops in order, scan_out buffer
  foreach net [concat [lmap inst [lrange $members 1 end] { [$inst findITerm SI] getNet }] \
      [list [[$out_buffer findITerm A] getNet]]] {
    while { [set driver [$net getFirstOutput]] ne "NULL" && [chain_repeater [$driver getInst]] } {
      lappend hop_repeaters [$driver getInst]
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  set net $input_net
  foreach inst $order {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set pin [$out_buffer findITerm A]
  $pin disconnect
  $pin connect $net
  utl::info FLW 947 [format "scan_order: chain %d, %d flops in %d leaf groups, first %s, last %s" \
    $index $count [dict size $groups] [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# buffers of the old hops that now drive nothing
set hop_repeaters [lsort -unique $hop_repeaters]
set removed 0
set found 1
while { $found } {
  set found 0
  foreach inst $hop_repeaters {
    if { [$inst isDoNotTouch] } {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if { $net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] > 1 } {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set position [lsearch -exact $hop_repeaters $inst]
    set hop_repeaters [lreplace $hop_repeaters $position $position]
    incr removed
    set found 1
    break
  }
}

set units_per_um [$block getDbUnitsPerMicron]
utl::info FLW 948 [format "scan_order: %d hops, %d on one leaf net, hop wire %.0f um before and %.0f um after; %d idle buffers removed" \
  $hops $level_hops [expr { $old_length / $units_per_um }] [expr { $new_length / $units_per_um }] $removed]

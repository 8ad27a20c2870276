# scan_chains, from the level's hook: {clock_port {chain ...} ...}, chain k from scan_in[k] to scan_out[k]

set block [ord::get_db_block]
set db [ord::get_db]
# hooks are sourced inside a proc, so what the procs share is global
set ::scan_test_ports {scan_clk test_mode scan_en}
if {![info exists ::scan_port_buffer]} {
  set ::scan_port_buffer BUFx4_ASAP7_75t_R
}
array unset ::scan_root_of

proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  return [$net getFirstOutput]
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# functional clock port behind a clock pin, through buffers, clock gates and test muxes
proc clock_root {net} {
  set key [$net getName]
  if {[info exists ::scan_root_of($key)]} {
    return $::scan_root_of($key)
  }
  set root ""
  if {[llength [$net getBTerms]] > 0} {
    set root [[lindex [$net getBTerms] 0] getName]
  } elseif {[set driver [driver_of $net]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } else {
      set found {}
      foreach input [signal_inputs $inst] {
        set port [clock_root [$input getNet]]
        if {$port ne "" && $port ni $::scan_test_ports && $port ni $found} {
          lappend found $port
        }
      }
      if {[llength $found] == 1} {
        set root [lindex $found 0]
      }
    }
  }
  set ::scan_root_of($key) $root
  return $root
}

# the flop that drives a net, through buffers and inverters
proc source_flop {net} {
  while {[set driver [driver_of $net]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] || [string match DFF* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![is_repeater $inst]} {
      return NULL
    }
    set net [[lindex [signal_inputs $inst] 0] getNet]
  }
  return NULL
}

# whether a net is driven, through buffers and inverters, by a pin of a hardened block
proc from_block {net} {
  while {[set driver [driver_of $net]] ne "NULL"} {
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return 1
    }
    if {![is_repeater $inst]} {
      return 0
    }
    set net [[lindex [signal_inputs $inst] 0] getNet]
  }
  return 0
}

# the scan flops fed by a net, through buffers and inverters
proc follower_flops {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[follower_flops [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops by domain
set flops {}
set domain {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_chains $root]} {
    utl::error FLW 911 "scan_stitch: [$inst getName] is clocked from '$root', which has no chain"
  }
  dict set domain [$inst getName] $root
  dict lappend flops $root $inst
}

# a synchronizer's first stage is stitched straight into its second, so that no chain ends on it
set partner {}
set second {}
dict for {name root} $domain {
  set inst [$block findInst $name]
  set source [source_flop [[$inst findITerm D] getNet]]
  if {$source ne "NULL"} {
    if {[clock_root [[$source findITerm CLK] getNet]] eq $root} continue
  } elseif {![from_block [[$inst findITerm D] getNet]] || ![regexp {\.stage1(\\?\[|\$)} $name]} {
    # a partition's output has no flop here, so its synchronizers are known by their first stage's name
    continue
  }
  set next [follower_flops [[$inst findITerm QN] getNet]]
  if {[llength $next] != 1 || [dict get $domain [[lindex $next 0] getName]] ne $root} {
    utl::error FLW 912 "scan_stitch: first stage $name has no single second stage"
  }
  dict set partner $name [lindex $next 0]
  dict set second [[lindex $next 0] getName] 1
}

# columns about 10.8 um wide, an even number of them, run south and north in turn, so that
# a chain that ends after a northbound column ends by the pins
set core [$block getCoreArea]
set units_per_um [$block getDbUnitsPerMicron]
set columns [expr {max(2, 2 * round([$core dx] / (21.6 * $units_per_um)))}]
set column_width [expr {double([$core dx]) / $columns}]

# a buffer between a chain and its port, placed by the pin and legalized later
proc port_buffer {block db port from name} {
  set master [$db findMaster $::scan_port_buffer]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $net
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

dict for {root chains} $scan_chains {
  if {![dict exists $flops $root]} {
    utl::error FLW 913 "scan_stitch: no scan flops on $root"
  }
  set units {}
  foreach inst [dict get $flops $root] {
    if {[dict exists $second [$inst getName]]} continue
    lappend units $inst
  }

  set keyed {}
  foreach inst $units {
    lassign [centre $inst] x y
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $column_width))}]
    set along [expr {$column % 2 ? $y - [$core yMin] : [$core yMax] - $y}]
    lappend keyed [list [expr {$column * 1000000000 + $along}] $column $inst]
  }
  set order {}
  set order_column {}
  foreach item [lsort -integer -index 0 $keyed] {
    lassign $item key column inst
    lappend order $inst
    lappend order_column $column
    if {[dict exists $partner [$inst getName]]} {
      lappend order [dict get $partner [$inst getName]]
      lappend order_column $column
    }
  }

  # chains part where a northbound column ends, nearest to equal shares
  set total [llength $order]
  set turns {}
  for {set index 1} {$index < $total} {incr index} {
    set previous [lindex $order_column [expr {$index - 1}]]
    if {$previous % 2 && [lindex $order_column $index] != $previous} {
      lappend turns $index
    }
  }
  set ends {}
  for {set part 1} {$part < [llength $chains]} {incr part} {
    set even [expr {$part * $total / [llength $chains]}]
    set best $even
    set gap [expr {$total / 4}]
    foreach turn $turns {
      if {abs($turn - $even) < $gap} {
        set best $turn
        set gap [expr {abs($turn - $even)}]
      }
    }
    lappend ends $best
  }
  lappend ends $total

  set start 0
  foreach chain $chains end $ends {
    while {$end < $total && [dict exists $second [[lindex $order $end] getName]]} {
      incr end
    }
    set members [lrange $order $start [expr {$end - 1}]]
    set start $end

    set port_in [$block findBTerm "scan_in\[$chain\]"]
    set port_out [$block findBTerm "scan_out\[$chain\]"]
    if {$port_in eq "NULL" || $port_out eq "NULL"} {
      utl::error FLW 914 "scan_stitch: scan_in\[$chain\] or scan_out\[$chain\] is missing"
    }
    set net [$port_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $port_in connect $net
    }
    set net [port_buffer $block $db $port_in $net "scan_in_${chain}_buffer"]

    # every chain stays on one tree, so it needs no lockup latch
    foreach inst $members {
      set pin [$inst findITerm SI]
      if {[$pin getNet] ne "NULL"} {
        $pin disconnect
      }
      $pin connect $net
      set net [[$inst findITerm QN] getNet]
    }

    # the RTL ties scan_out low: drop the tie and join the port to the last flop
    set old [$port_out getNet]
    $port_out disconnect
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
          odb::dbInst_destroy $inst
        }
      }
      if {[llength [$old getITerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    $port_out connect [port_buffer $block $db $port_out $net "scan_out_${chain}_buffer"]
    utl::info FLW 915 "scan_stitch: chain $chain on $root, [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
  }
  if {$start < $total} {
    utl::error FLW 916 "scan_stitch: [expr {$total - $start}] flops on $root left out"
  }
}

utl::info FLW 917 "scan_stitch: [dict size $domain] scan flops, [dict size $partner] synchronizer pairs kept together"

# A clock gate takes its clock from high in the tree, about 300 ps ahead of the registers, so the path
# into its enable is that much shorter. The placer puts a gate among the registers it clocks, which can
# leave it far from the logic that makes its enable (routing run 13: out1_ready went 75 um to the
# stream's OR2 and back to the output gate, -14 ps). For each gate whose enable misses setup, the last
# logic cell ahead of the enable is copied beside the gate, on the nets nearest to it that carry its inputs'
# values, and the buffers and inverter pairs left without a load are taken out.
proc igr_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc igr_lib_cell { inst } {
  return [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
}

# the net of the same value nearest to a point, back through buffers and inverter pairs
proc igr_nearest_source { net x y } {
  set best $net
  set best_distance ""
  set inversions 0
  while { $net ne "NULL" } {
    set driver [igr_net_driver $net]
    if { $driver eq "NULL" } {
      break
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
    if { $inversions % 2 == 0 && ($best_distance eq "" || $distance < $best_distance) } {
      set best $net
      set best_distance $distance
    }
    set cell [igr_lib_cell [$driver getInst]]
    if { $cell eq "" } {
      break
    }
    if { [get_property $cell is_inverter] } {
      incr inversions
    } elseif { ![get_property $cell is_buffer] } {
      break
    }
    set input NULL
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] } {
        set input $iterm
      }
    }
    set net [$input getNet]
  }
  return $best
}

proc igr_copy_enable_logic { reach } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gates {}
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend gates $inst
    }
  }
  set copies {}
  foreach gate $gates {
    set enable [$gate findITerm ENA]
    set pin [get_pins -quiet [$gate getName]/ENA]
    if { $pin eq "" || [$enable getNet] eq "NULL" } {
      continue
    }
    set slack [get_property $pin slack_max]
    if { ![string is double -strict $slack] || $slack >= 0 } {
      continue
    }

    # back through buffers and inverters to the logic cell
    set chain {}
    set inversions 0
    set net [$enable getNet]
    set driver [igr_net_driver $net]
    while { $driver ne "NULL" } {
      set cell [igr_lib_cell [$driver getInst]]
      if { $cell eq "" } {
        break
      }
      if { [get_property $cell is_buffer] } {
      } elseif { [get_property $cell is_inverter] } {
        incr inversions
      } else {
        break
      }
      lappend chain [$driver getInst]
      set input NULL
      foreach iterm [[$driver getInst] getITerms] {
        if { [$iterm isInputSignal] } {
          set input $iterm
        }
      }
      set net [$input getNet]
      set driver [igr_net_driver $net]
    }
    if { $driver eq "NULL" || $inversions % 2 } {
      utl::info FLW 790 "[$gate getName]: enable logic not copied (driven by a port or through an odd inverter count)"
      continue
    }
    set logic [$driver getInst]
    if { [string match ICG* [[$logic getMaster] getName]] || [igr_lib_cell $logic] eq "" } {
      continue
    }
    lassign [$gate getLocation] gate_x gate_y
    lassign [$logic getLocation] logic_x logic_y
    set distance [expr { (abs($gate_x - $logic_x) + abs($gate_y - $logic_y)) / double($dbu) }]
    if { $distance <= $reach } {
      continue
    }

    # the copy, each input on the nearest net of the same value as the logic cell's, and its output on
    # the enable alone
    set name [$gate getName]_enable
    set copy [odb::dbInst_create $block [$logic getMaster] $name]
    set touched {}
    foreach iterm [$logic getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || ![$iterm isInputSignal] } {
        continue
      }
      set source [igr_nearest_source $net $gate_x $gate_y]
      [$copy findITerm [[$iterm getMTerm] getName]] connect $source
      lappend touched $source
    }
    set output_net [odb::dbNet_create $block ${name}_net]
    [$copy findITerm [[$driver getMTerm] getName]] connect $output_net
    lappend touched [$enable getNet]
    $enable disconnect
    $enable connect $output_net
    $copy setLocation $gate_x $gate_y
    $copy setPlacementStatus PLACED

    # buffers and inverters left without a load
    foreach inst $chain {
      set output NULL
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] } {
          set output $iterm
        }
      }
      set loads 0
      foreach iterm [[$output getNet] getITerms] {
        if { [$iterm isInputSignal] } {
          incr loads
        }
      }
      if { $loads } {
        break
      }
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" } {
          lappend touched [$iterm getNet]
        }
      }
      set dead [$output getNet]
      odb::dbInst_destroy $inst
      if { [llength [$dead getITerms]] == 0 && [llength [$dead getBTerms]] == 0 } {
        set touched [lsearch -all -inline -not -exact $touched $dead]
        odb::dbNet_destroy $dead
      }
    }
    utl::info FLW 791 [format "%s: enable logic %s (%s) copied from %.1f um away, %.1f ps, %d buffers and inverters taken out" \
      [$gate getName] [$logic getName] [[$logic getMaster] getName] $distance $slack [expr { [llength $chain] }]]
    lappend copies {*}$touched
  }
  return [lsort -unique $copies]
}

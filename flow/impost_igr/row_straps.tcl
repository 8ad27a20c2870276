# Extra M6 straps over the register file row. Each register file draws about 7 mW in sign-off's workload
# (run 3), and the core grid's M6 straps (a pair every 5.4 um) carried that sideways to the M7 straps with
# a drop of 2.5 % on VDD. Each core strap in the row gets a copy half a pitch lower, over the width of the
# row and 12 um beyond, with copies of its vias to M5 and to the M7 straps.
proc igr_row_straps {y_lo y_hi x_lo x_hi dy} {
  set block [ord::get_db_block]
  set m6 [[ord::get_db_tech] findLayer M6]
  set dbu [$block getDbUnitsPerMicron]
  foreach name {y_lo y_hi x_lo x_hi dy} {
    set $name [expr { round([set $name] * $dbu) }]
  }
  set straps 0
  set vias 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set found {}
    set cuts {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          set via [$box getBlockVia]
          if { $via eq "NULL" || $via eq "" } {
            set via [$box getTechVia]
          }
          if { [[$via getBottomLayer] getName] in {M5 M6} } {
            lappend cuts [list $swire $box $via]
          }
        } elseif { [$box getTechLayer] eq $m6 && [$box yMin] >= $y_lo && [$box yMax] <= $y_hi
                   && [$box xMin] < $x_hi && [$box xMax] > $x_lo } {
          lappend found [list $swire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach strap $found {
      lassign $strap swire x0 y0 x1 y1
      set x0 [expr { max($x0, $x_lo) }]
      set x1 [expr { min($x1, $x_hi) }]
      odb::dbSBox_create $swire $m6 $x0 [expr { $y0 + $dy }] $x1 [expr { $y1 + $dy }] STRIPE
      incr straps
      foreach cut $cuts {
        lassign $cut cut_swire box via
        set cx [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set cy [expr { ([$box yMin] + [$box yMax]) / 2 }]
        if { $cy < $y0 || $cy > $y1 || $cx < $x0 || $cx > $x1 } {
          continue
        }
        lassign [$box getViaXY] vx vy
        odb::dbSBox_create $cut_swire $via $vx [expr { $vy + $dy }] STRIPE
        incr vias
      }
    }
  }
  utl::info FLW 783 "register file row: $straps extra M6 straps, $vias vias"
}

# the row's extent from the placed register files; a copy stays inside the row, where M5 and M7 reach
set row {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] eq "fakeregfile_32x46" } {
    set box [$inst getBBox]
    if { ![llength $row] } {
      set row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $row x0 y0 x1 y1
    set row [list [expr { min($x0, [$box xMin]) }] [expr { min($y0, [$box yMin]) }] \
      [expr { max($x1, [$box xMax]) }] [expr { max($y1, [$box yMax]) }]]
  }
}
if { ![llength $row] } {
  utl::error FLW 784 "no register file is placed"
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
lassign [lmap value $row { expr { $value / double($dbu) } }] x0 y0 x1 y1
igr_row_straps [expr { $y0 + 2.7 }] $y1 [expr { $x0 - 12 }] [expr { $x1 + 12 }] -2.7

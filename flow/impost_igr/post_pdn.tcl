source [file join [file dirname [info script]] row_straps.tcl]

# The grid leaves supply pin shapes wherever a rail or strap below M9 meets the die's edge. The supply
# enters on the M9 straps alone, so the pins are made again from their M9 shapes.
set block [ord::get_db_block]
set top_layer [[ord::get_db_tech] findLayer M9]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box getTechLayer] eq $top_layer } {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  if { ![llength $boxes] } {
    utl::error FLW 781 "$name has no pin shape on M9"
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach box $boxes {
    odb::dbBox_create $bpin $top_layer {*}$box
  }
  $bpin setPlacementStatus FIRM
  utl::info FLW 782 "$name pins: [llength $boxes] shapes on M9"
}

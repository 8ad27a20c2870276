source $::env(IMPOST_IGR_FLOORPLAN)

# index of a macro inside its half, from its hierarchical name
proc unit_index { name prefix leaf } {
  if { ![regexp "${prefix}(\\d+)" $name -> half] || ![regexp "${leaf}(\\d+)\$" $name -> index] } {
    utl::error FLW 701 "cannot read the slot of $name"
  }
  regsub "^.*?${prefix}\\d+" $name "" rest
  regsub "${leaf}\\d+\$" $rest "" rest
  set numbers [regexp -all -inline {\d+} $rest]
  if { [llength $numbers] == 0 } {
    utl::error FLW 702 "no lane or bank number in $name"
  }
  return [list $half [lindex $numbers end] $index]
}

proc place_in_slot { inst slot } {
  lassign $slot x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

set block [ord::get_db_block]
set placed [dict create igr_lane {} fakeregfile_32x46 {} fakeram7_64x256 {}]

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  switch $master {
    igr_lane {
      if { ![regexp {u_lane(\d+)$} $name -> lane] } {
        utl::error FLW 703 "partition $name has no lane number"
      }
      set key $lane
      place_in_slot $inst [dict get $::fp_partitions $lane]
    }
    fakeregfile_32x46 {
      lassign [unit_index $name u_align u_rf] half lane index
      set key [list [expr { 4 * $half + $lane }] $index]
      place_in_slot $inst [dict get $::fp_regfiles $key]
    }
    fakeram7_64x256 {
      lassign [unit_index $name u_land u_ram] half bank index
      set key [list [expr { 4 * $half + $bank }] $index]
      place_in_slot $inst [dict get $::fp_rams $key]
    }
    default {
      continue
    }
  }
  if { [lsearch -exact [dict get $placed $master] $key] >= 0 } {
    utl::error FLW 704 "two instances of $master claim slot $key"
  }
  dict lappend placed $master $key
}

# every slot taken exactly once
foreach {master slots} [list igr_lane $::fp_partitions fakeregfile_32x46 $::fp_regfiles fakeram7_64x256 $::fp_rams] {
  set found [llength [dict get $placed $master]]
  set expected [dict size $slots]
  if { $found != $expected } {
    utl::error FLW 705 "$found instances of $master placed, the floorplan has $expected slots"
  }
  utl::info FLW 706 "$found instances of $master placed"
}

# M7 reservation for the integration, as routing blockages over the whole height
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set dbu [$block getDbUnitsPerMicron]
set die_top [lindex $::fp_die 3]
foreach stripe $::fp_m7_stripes {
  lassign $stripe x_lo x_hi
  odb::dbObstruction_create $block $m7 [expr { round($x_lo * $dbu) }] 0 \
    [expr { round($x_hi * $dbu) }] [expr { round($die_top * $dbu) }]
}
utl::info FLW 707 "[llength $::fp_m7_stripes] M7 stripes reserved"

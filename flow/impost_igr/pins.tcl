source $::env(IMPOST_IGR_FLOORPLAN)
source [file join [file dirname [info script]] straps.tcl]

# pin tracks: M4 and M5 at 48 nm pitch, 12 nm offset
set pin_pitch 0.048
set pin_offset 0.012

proc ports_matching { patterns placed } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [dict exists $placed $name] } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# x of the partition pin that a port drives, if the port feeds the partition directly;
# the partition is not placed yet, so the pin's offset is added to the partition's slot
proc partition_pin_x { port partition slot_x } {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$inst getName] eq $partition } {
      set box [$iterm getBBox]
      set offset [expr { ([$box xMin] + [$box xMax]) / 2.0 - [lindex [$inst getLocation] 0] }]
      return [expr { $slot_x + $offset / [$block getDbUnitsPerMicron] }]
    }
  }
  return ""
}

proc put_pin { name edge layer position } {
  lassign $::fp_die die_x0 die_y0 die_x1 die_y1
  set pin_depth 0.192
  set pin_width 0.024
  switch $edge {
    S { set location [list $position $die_y0]; set size [list $pin_width $pin_depth] }
    N { set location [list $position $die_y1]; set size [list $pin_width $pin_depth] }
    W { set location [list $die_x0 $position]; set size [list $pin_depth $pin_width] }
    E { set location [list $die_x1 $position]; set size [list $pin_depth $pin_width] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

set placed [dict create]
foreach group $::fp_pins {
  set ports [ports_matching [dict get $group ports] $placed]
  set count [llength $ports]
  if { $count == 0 } {
    utl::error FLW 711 "no port matches [dict get $group ports]"
  }
  set edge [dict get $group edge]
  set layer [dict get $group layer]
  set from [dict get $group from]
  set to [dict get $group to]

  # wanted positions: under the partition pin, else spread over the span, around any gap
  set wanted {}
  set length [expr { $to - $from }]
  set gap_length 0.0
  if { [dict exists $group gap] } {
    lassign [dict get $group gap] gap_from gap_to
    set gap_length [expr { $gap_to - $gap_from }]
  }
  set step [expr { ($length - $gap_length) / $count }]
  set position [expr { $from + $step / 2.0 }]
  foreach port $ports {
    set x ""
    if { [dict exists $group partition] } {
      set x [partition_pin_x $port [dict get $group partition] $from]
    }
    if { $x eq "" } {
      set x $position
      if { $gap_length > 0 && $x >= $gap_from } {
        set x [expr { $x + $gap_length }]
      }
    }
    lappend wanted [list $port $x]
    set position [expr { $position + $step }]
  }

  # one port a track, nearest free track upwards; on M5 the tracks over the supply straps and
  # within 0.1 um of them are taken, since the straps run to the die edge and a pin there breaks
  # the end-of-line spacing
  set used [dict create]
  if { $layer eq "M5" } {
    set pair [expr { 2 * $::m5_strap_width + $::m5_strap_spacing }]
    set keepout 0.1
    for { set strap $::m5_strap_offset } { $strap < $to + $::m5_strap_pitch } { set strap [expr { $strap + $::m5_strap_pitch }] } {
      set first [expr { int(ceil(($strap - $keepout - $pin_offset) / $pin_pitch)) }]
      set last [expr { int(floor(($strap + $pair + $keepout - $pin_offset) / $pin_pitch)) }]
      for { set track $first } { $track <= $last } { incr track } {
        dict set used $track 1
      }
    }
  }
  foreach entry [lsort -real -index 1 $wanted] {
    lassign $entry port x
    set track [expr { round(($x - $pin_offset) / $pin_pitch) }]
    while { [dict exists $used $track] } {
      incr track
    }
    dict set used $track 1
    put_pin $port $edge $layer [expr { $track * $pin_pitch + $pin_offset }]
    dict set placed $port 1
  }
  utl::info FLW 712 "$count ports of [dict get $group ports] on the $edge edge, $layer"
}

set left [ports_matching * $placed]
if { [llength $left] > 0 } {
  utl::error FLW 713 "ports without a place: [lrange $left 0 20]"
}

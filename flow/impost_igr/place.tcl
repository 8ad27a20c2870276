source $::env(IMPOST_IGR_FLOORPLAN)

# port buffers here rather than in the flow, so the lane inputs' buffers can be fenced before placement;
# dont_touch keeps them through the flow's remove_buffers and is lifted after global placement
buffer_ports

set block [ord::get_db_block]
lassign $::fp_die die_x0 die_y0 die_x1 die_y1
lassign $::fp_strip strip_bottom strip_top
lassign $::fp_lane_size lane_width lane_height

proc make_group { name type box } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
  return [odb::dbGroup_create $region $name]
}

# lane input buffers fenced into the strip under their partition
dict for {lane slot} $::fp_partitions {
  lassign $slot x y
  set group [make_group strip_lane$lane EXCLUSIVE [list $x $strip_bottom [expr { $x + $lane_width }] $strip_top]]
  set count 0
  foreach bterm [$block getBTerms] {
    if { ![string match "lane${lane}_*" [$bterm getName]] } {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if { [[$inst getMaster] getType] eq "CORE" } {
        $group addInst $inst
        set_dont_touch [get_cells [$inst getName]]
        incr count
      }
    }
  }
  utl::info FLW 721 "$count lane $lane input buffers fenced under the partition"
}

# first synchronizer flops of each partition's Gray buses, in the rows between the partition and its
# register files; the placer keeps every region to its own cells, so the region is no larger than that
dict for {lane slot} $::fp_partitions {
  lassign $slot x y
  set partition [$block findInst u_lane$lane]
  set group [make_group gray_lane$lane EXCLUSIVE \
    [list $x [expr { $y + $lane_height }] [expr { $x + $lane_width }] $::fp_regfile_y]]
  set count 0
  foreach iterm [$partition getITerms] {
    if { ![$iterm isOutputSignal] || ![string match cnt_* [[$iterm getMTerm] getName]] } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if { [$load isInputSignal] && [[$inst getMaster] isSequential] } {
        $group addInst $inst
        incr count
      }
    }
  }
  utl::info FLW 722 "$count Gray bus synchronizer flops held over partition $lane"
}

# the ends below the band are for the register and test logic: the datapath keeps to the band
set first_lane [lindex [dict get $::fp_partitions 0] 0]
set last_lane [expr { [lindex [dict get $::fp_partitions 7] 0] + $lane_width }]
set end_density 30
create_blockage -region [list $die_x0 $die_y0 $first_lane $::fp_regfile_y] -max_density $end_density
create_blockage -region [list $last_lane $die_y0 $die_x1 $::fp_regfile_y] -max_density $end_density

# each half's bank select in two parts, banks 0 and 1 in the channel of bank 1 and banks 2 and 3 in
# the channel of bank 2, so that a bank's read word reaches its neighbour over the SRAM row
# (a 4 um column in the channel's middle, which left the rest to the bank's own cells, made the global
# route over the SRAM row fail)
lassign $::fp_ram_row ram_bottom ram_top
foreach {half side slot} {0 west 1 0 east 2 1 west 1 1 east 2} {
  set bank [expr { 4 * $half + $slot }]
  lassign [dict get $::fp_bank_channels $bank] channel_x0 channel_x1
  set group [make_group read_${side}_$half INCLUSIVE [list $channel_x0 $ram_bottom $channel_x1 $ram_top]]
  set count 0
  foreach net [$block getNets] {
    if { ![regexp "^u_land$half\\.u_stream\\.read_$side\\\\\\\[" [$net getName]] } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      utl::error FLW 727 "[$net getName] has no driver"
    }
    $group addInst [$driver getInst]
    incr count
  }
  if { $count != 512 } {
    utl::error FLW 727 "$count of 512 bank select cells found for the $side part of half $half"
  }
  utl::info FLW 728 "512 bank select cells of half $half held in the channel of bank $bank"
}

# each lane's counter synchronizers, its pick by field and its link of the counter chain in the band's
# lowest rows over the lane, so that one word per lane runs along the row
lassign $::fp_band band_bottom band_top
set count_depth 4.0
dict for {lane slot} $::fp_partitions {
  lassign $slot x y
  set count_group($lane) [make_group count_lane$lane INCLUSIVE \
    [list $x $band_bottom [expr { $x + $lane_width }] [expr { $band_bottom + $count_depth }]]]
  set count_held($lane) 0
}
foreach inst [$block getInsts] {
  if { [regexp {^u_count_read\.g_lane\\\[([0-7])\\\]\.} [$inst getName] -> lane] && [$inst getGroup] eq "NULL" } {
    $count_group($lane) addInst $inst
    incr count_held($lane)
  }
}
foreach net [$block getNets] {
  if { ![regexp {^u_count_read\.chain_(first|second)\\\[([0-9]+)\\\]} [$net getName] -> word bit] } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    utl::error FLW 729 "[$net getName] has no driver"
  }
  set inst [$driver getInst]
  if { [$inst getGroup] eq "NULL" } {
    $count_group([expr { $bit / 32 }]) addInst $inst
    incr count_held([expr { $bit / 32 }])
  }
}
dict for {lane slot} $::fp_partitions {
  if { $count_held($lane) < 160 } {
    utl::error FLW 729 "only $count_held($lane) counter cells found for lane $lane"
  }
  utl::info FLW 730 "$count_held($lane) counter cells of lane $lane held over it"
}

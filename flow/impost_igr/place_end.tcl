set block [ord::get_db_block]

foreach group [$block getGroups] {
  if { [string match strip_lane* [$group getName]] } {
    foreach inst [$group getInsts] {
      unset_dont_touch [get_cells [$inst getName]]
    }
  }
}

# the partial blockages at the ends only steer global placement, and detailed placement refuses
# the fixed taps under them (DPL-0033)
foreach blockage [$block getBlockages] {
  if { [$blockage getMaxDensity] > 0 } {
    odb::dbBlockage_destroy $blockage
  }
}

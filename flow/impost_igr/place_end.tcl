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

# scan chains of the top, stitched by location: core_clk and hclk flops only, the partitions
# carry their own chains
proc remove_unloaded { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getType] ne "CORE" } {
      return
    }
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unloaded $input
  }
}

# the RTL ties every scan output low through a buffer, which the stitch would leave behind
foreach port [$block getBTerms] {
  if { [string match scan_out* [$port getName]] && [$port getNet] ne "NULL" } {
    set net [$port getNet]
    $port disconnect
    remove_unloaded $net
  }
}

set scan_chains {core_clk {32 33 34 35 36 37} hclk {38 39}}
source $::env(IMPOST_IGR_ROOT)/flow/scan_stitch.tcl

# partition chains pass from scan_in[4i+k] through u_lane<i> to scan_out[4i+k]
set db [ord::get_db]
foreach lane {0 1 2 3 4 5 6 7} {
  set partition [$block findInst u_lane$lane]
  foreach k {0 1 2 3} {
    set chain [expr { 4 * $lane + $k }]
    set pin [$partition findITerm "scan_out\[$k\]"]
    set net [$pin getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block "u_lane${lane}_scan_out_$k"]
      $pin connect $net
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    $port connect [port_buffer $block $db $port $net "scan_out_${chain}_buffer"]
  }
}
utl::info FLW 741 "partition chains joined to scan_out\[31:0\]"

# the stitch's port buffers are new since the grid was connected
global_connect

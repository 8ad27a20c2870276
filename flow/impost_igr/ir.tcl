foreach lib $::env(LIBS) {
  read_liberty $lib
}
set stage [expr { [info exists ::env(IGR_TOP_STAGE)] ? $::env(IGR_TOP_STAGE) : "3_place" }]
read_db $::env(IGR_TOP_RESULTS)/$stage.odb
read_sdc $::env(IGR_TOP_RESULTS)/$stage.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# the platform leaves M8 and M9 without resistance; these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Memories at the power that sign-off's workload gave them in run 3 (8.9 mW a 64x256, 7.1 mW a 32x46),
# above the requirements' 6 and 1.5 mW for IR, since sign-off judges the drop at its own figures;
# partitions at their own sign-off run's power. The supply is the SS corner's 0.7 V that sign-off uses.
set macro_power [dict create fakeram7_64x256 8.9e-3 fakeregfile_32x46 7.1e-3 igr_lane $::env(IGR_TOP_LANE_POWER_W)]
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict exists $macro_power $master] } {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}

# the block is fed over its M9 pins, so sources sit along the M9 straps
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $::env(IGR_TOP_REPORTS)/ir_$net.csv
}
report_power > $::env(IGR_TOP_REPORTS)/power.rpt

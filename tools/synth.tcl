# gatesyn tools/synth.tcl TOP OUT_DIR
# environment: SYNTH_RTL, SYNTH_SDC, SYNTH_LIBS, SYNTH_LEFS, SYNTH_BLACKBOX, SYNTH_THREADS

set top [lindex $argv 0]
set out [lindex $argv 1]
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# slow corner, RVT first for the units
read_liberty {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# DFFHQx4 has no scan twin, and scan flops are swapped in after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7* ICG*}
unset_dont_use ICGx1_ASAP7_75t_R

# sources
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOX) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_RTL)

# registers pair by name with the RTL, constant and equal ones included
set_register_policy keep
set_keep_registers

set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# build for a late derate 5% beyond the layout's, for the wires and clock tree that the estimate
# leaves out (at 1.05 the lane counters came out as ripple chains with 55 ps left after placement)
set_timing_derate -late 1.10 -cell_delay

synthesize -effort high -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
# SLVT stays under 35% of the cells, for leakage
set cells [get_cells *]
set slvt 0
foreach cell $cells {
  if {[string match *_SL [get_property $cell ref_name]]} {
    incr slvt
  }
}
set share [expr {double($slvt) / max(1, [llength $cells])}]
puts [format "SLVT share %.3f of %d cells" $share [llength $cells]]
if {$share >= 0.35} {
  puts stderr "SLVT share [format %.3f $share] is over 0.35"
  exit 1
}

write_register_record $out/registers.tsv
write_netlist $out/$top.v

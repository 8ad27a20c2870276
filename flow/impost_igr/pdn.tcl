source $::env(IMPOST_IGR_FLOORPLAN)
source [file join [file dirname [info script]] straps.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, M5/M6 mesh, M7 straps under the M9 straps, M8/M9 mesh for the block pins
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $::m5_strap_width -spacing $::m5_strap_spacing \
  -pitch $::m5_strap_pitch -offset $::m5_strap_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Two M9 pairs in each gap between reserved M7 stripes, at their period, so that the M7 straps under them
# stay out of the stripes. The four straps are spread evenly over the gap: a wide strap needs more than the
# 0.83 um that an uneven spread left, and the grid dropped one strap of every gap there.
set strap 1.6
set first_free [lindex $::fp_m7_stripes 0 1]
set next_reserved [lindex $::fp_m7_stripes 1 0]
set space [expr { ($next_reserved - $first_free - 4 * $strap) / 5.0 }]
add_pdn_stripe -grid top -layer M9 -width $strap -spacing $space -pitch $::fp_m7_period \
  -offset [expr { $first_free + $space + $strap / 2 }] -nets {VSS VDD VSS VDD}
# M8: a VSS and a VDD strap each 10.8 um. M6 reaches them through M7 straps of 0.544 um under the M9
# straps: stacked vias from M6 straight to M9 drew M7 pads wider than the deck's 640 nm (M7.W.2), and
# pdngen left out the VSS stacks within about 1 um of a wide M8 strap, half of them (grid of routing
# run 5; sign-off run 5 read the M7 pads).
# The M7 straps stay out of the reserved stripes, as the M9 straps do.
add_pdn_stripe -grid top -layer M8 -width $strap -spacing 3.8 -pitch 10.8 -offset 2.0
set m7_width 0.544
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr { $space + $strap - $m7_width }] \
  -pitch $::fp_m7_period -offset [expr { $first_free + $space + $strap / 2 }] -nets {VSS VDD VSS VDD}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# via pitches: the deck's V6 and V8 spacings (45 and 57 nm) are wider than pdngen's default arrays
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]

# partitions: M6 power pins joined to the M7 straps that run over them
define_pdn_grid -name partition -macro -cells igr_lane -voltage_domains CORE -halo $halo
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# memories: straps of their own on M5 over the M4 pins, tied up to the M6 straps, since the top's 5.4 um
# pitch leaves a 6.08 um register file one strap a net; no halo, so the top's straps still reach the rows
# between the macros
foreach {grid cells pitch} {sram fakeram7_64x256 2.7 regfile fakeregfile_32x46 1.08} {
  define_pdn_grid -name $grid -macro -cells $cells -voltage_domains CORE -halo {0 0 0 0}
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 0.3
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}

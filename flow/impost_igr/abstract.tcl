foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(IGR_TOP_RESULTS)/6_final.odb
read_spef $::env(TOP_SPEF)

set corner $::env(CORNER_NAME)
set out $::env(OUT)
file mkdir $out

# abstract, once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/impost_igr.lef.new

  # The whole-layer obstruction would close M7 over the stripes that the chip routes in, so the
  # M7 obstruction is rewritten to cover only the gaps between the reservation's routing blockages.
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set stripes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      lappend stripes [list [$box xMin] [$box xMax]]
    }
  }
  if {[llength $stripes] == 0} {
    error "no M7 routing blockages in the block"
  }
  set gaps {}
  set x [$die xMin]
  foreach stripe [lsort -integer -index 0 $stripes] {
    lassign $stripe low high
    if {$low > $x} {
      lappend gaps [list $x $low]
    }
    set x [expr {max($x, $high)}]
  }
  if {$x < [$die xMax]} {
    lappend gaps [list $x [$die xMax]]
  }
  set rects ""
  foreach gap $gaps {
    append rects [format "     RECT  %.3f %.3f %.3f %.3f ;\n" [expr {double([lindex $gap 0]) / $units}] \
      [expr {double([$die yMin]) / $units}] [expr {double([lindex $gap 1]) / $units}] \
      [expr {double([$die yMax]) / $units}]]
  }

  set channel [open $out/impost_igr.lef.new]
  set text [read $channel]
  close $channel
  set count [regsub {(\n    LAYER M7 ;\n)(     RECT [^\n]*\n)+} $text "\\1$rects" text]
  if {$count != 1} {
    error "expected one M7 obstruction in the written abstract, found $count"
  }
  set channel [open $out/impost_igr.lef.new w]
  puts -nonewline $channel $text
  close $channel

  set channel [open $out/m7_stripes.txt w]
  foreach stripe [lsort -integer -index 0 $stripes] {
    puts $channel [format "%.3f %.3f" {*}[lmap value $stripe {expr {double($value) / $units}}]]
  }
  close $channel
  file rename -force $out/impost_igr.lef.new $out/impost_igr.lef
}

# functional constraints without set_driving_cell, which write_timing_model would count into every arc
set ::clock_tree_built 1
set channel [open $::env(IMPOST_IGR_ROOT)/constraints/impost_igr.func.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^\s*set_driving_cell}]
close $channel
uplevel #0 [join $lines "\n"]

# one view for both modes, as the partition's: test pins free, scan_clk with its own arcs
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_clk]
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)

# no source latency in the model; the clock pins carry the tree from the port
set_clock_latency -source 0 [all_clocks]

# each input of a gate timed on its own, as flat timing times it
source $::env(VIEW_TIMING_TCL)

write_timing_model -library_name impost_igr_$corner $out/impost_igr_$corner.lib.new
file rename -force $out/impost_igr_$corner.lib.new $out/impost_igr_$corner.lib

# functional arcs, for the hand-off view
# The core, hclk and lane clock muxes have arcs for each state of their side pins. With test_mode and
# scan_clk free, the early clock takes the fastest of them, one that the functional mode never selects,
# so both are held as the functional constraints hold them. scan_en selects no clock and stays free.
delete_clock [get_clocks scan_clk]
set_case_analysis 0 [get_ports {test_mode scan_clk}]
write_timing_model -library_name impost_igr_func_$corner $out/impost_igr_func_$corner.lib.new
file rename -force $out/impost_igr_func_$corner.lib.new $out/impost_igr_func_$corner.lib

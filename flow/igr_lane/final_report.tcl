foreach lef $::env(LEFS) {
  read_lef $lef
}
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS)/6_final.odb
read_spef $::env(RESULTS)/6_final.spef

# the committed constraints of one mode, with port delays from the mean arrival of the tree
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/igr_lane.$::env(MODE).sdc
set_propagated_clock [all_clocks]
# read again, since the SDC's set_load came after the first
read_spef $::env(RESULTS)/6_final.spef

source $::env(PROJECT_ROOT)/flow/igr_lane/stage_report.tcl
stage_report final_$::env(MODE)

# cells, pins and connections without the wires, for the floorplan check, whose reader takes no routing
if {$::env(MODE) eq "func"} {
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  write_def $::env(REPORTS)/6_final_cells.def
}

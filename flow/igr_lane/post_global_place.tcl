source $::env(WORK_HOME)/floorplan/scan.tcl
source $::env(PROJECT_ROOT)/flow/scan_stitch.tcl

# buffer_ports passes over inputs under case analysis, so test_mode may still lack its port buffer
set loads [get_pins -of_objects [get_nets -of_objects [get_ports test_mode]] -filter "direction == input"]
set first [get_cells -of_objects [lindex $loads 0]]
if {[llength $loads] != 1 || ![string match BUF* [get_property $first ref_name]]} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects [get_ports test_mode]] \
    -buffer_name test_mode_buf -net_name test_mode_buffered
}

# the scan port buffers and the test_mode buffer are new since the grid was connected
global_connect

estimate_parasitics -placement

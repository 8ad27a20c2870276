source $::env(PROJECT_ROOT)/flow/scan_swap.tcl
source $::env(WORK_HOME)/floorplan/groups.tcl

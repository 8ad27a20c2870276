source $::env(PROJECT_ROOT)/flow/igr_lane/stage_report.tcl
stage_report grt

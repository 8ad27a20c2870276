source $::env(IMPOST_IGR_ROOT)/flow/impost_igr/stage_report.tcl
top_stage_report grt

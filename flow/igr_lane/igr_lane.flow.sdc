source $::env(PROJECT_ROOT)/constraints/igr_lane.func.sdc

# scan_en is left free in the layout flow, so that the shift paths (Q to SI) are timed and get hold repair
unset_case_analysis [get_ports scan_en]

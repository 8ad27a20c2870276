source $::env(IMPOST_IGR_ROOT)/constraints/impost_igr.func.sdc

# scan_en is left free in the layout flow, so that its net gets a buffer tree and the shift paths
# (QN to SI) get hold repair
unset_case_analysis [get_ports scan_en]

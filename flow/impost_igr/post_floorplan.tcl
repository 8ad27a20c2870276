source $::env(IMPOST_IGR_ROOT)/flow/scan_swap.tcl

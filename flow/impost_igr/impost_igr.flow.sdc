source $::env(IMPOST_IGR_ROOT)/constraints/impost_igr.func.sdc

# scan_en is left free in the layout flow, so that its net gets a buffer tree and the shift paths
# (QN to SI) get hold repair
unset_case_analysis [get_ports scan_en]

# once the tree is built, the shift mode's clock and paths join these constraints
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  source $::env(IMPOST_IGR_ROOT)/flow/impost_igr/shift_merge.sdc
}

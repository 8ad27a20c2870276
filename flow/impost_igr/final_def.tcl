read_db $::env(IGR_TOP_RESULTS)/6_final.odb

# the stock final DEF leaves out the routing obstructions, and with them the M7 reservation that the
# integration reads from this DEF
write_def $::env(IGR_TOP_FINAL)/impost_igr.def

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_db $::env(IGR_TOP_RESULTS)/$::env(IN).odb

# the routed database as DEF, which OpenROAD's extractor reads (scripts/rcx_extract.tcl)
file mkdir $::env(ECO)
write_def $::env(ECO)/$::env(IN).def

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_db $::env(IGR_TOP_RESULTS)/$::env(IN).odb

# extraction drops the router's patches, so this session writes no database
extract_parasitics -ext_model_file $::env(RCX_RULES)
file mkdir $::env(ECO)
write_spef $::env(ECO)/$::env(IN).spef

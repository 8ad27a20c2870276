# environment: LEFS, CHECK_DB, CHECK_OUT

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_db $::env(CHECK_DB)

set name [[ord::get_db_block] getName]
file mkdir $::env(CHECK_OUT)
write_def $::env(CHECK_OUT)/$name.def
# taps hold no logic, and the equivalence check has no model for them
write_verilog -remove_cells {TAPCELL*} $::env(CHECK_OUT)/$name.v

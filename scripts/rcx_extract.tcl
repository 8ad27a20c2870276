# Parasitics of a routed layout by OpenROAD's extractor, with the platform's extraction rules and via
# resistances:
#   openroad -no_splash -no_init -exit scripts/rcx_extract.tcl
# with LEFS, UNITS_LIB (any Liberty file of the kit, for the command units), SETRC (the platform's RC
# settings), RCX_RULES, DEF and SPEF in the environment. The kit's rules hold one model, so the one SPEF
# serves both corners.

foreach name {LEFS UNITS_LIB SETRC RCX_RULES DEF SPEF} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "rcx_extract: $name is not set"
  }
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_liberty $::env(UNITS_LIB)
read_def $::env(DEF)
# the platform's via resistances; its wire values serve only estimates, which this session makes none of
source $::env(SETRC)
foreach via {V1 V2 V3 V4 V5 V6 V7 V8} {
  if { [[[ord::get_db_tech] findLayer $via] getResistance] <= 0 } {
    error "rcx_extract: $via has no resistance"
  }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)

# every routed signal net of the layout must have its parasitics in the file
set spef [open $::env(SPEF)]
set written 0
while { [gets $spef line] >= 0 } {
  if { [string match {\*D_NET *} $line] } {
    incr written
  }
}
close $spef
set signal 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
    incr signal
  }
}
if { $written != $signal } {
  error "rcx_extract: $written nets in $::env(SPEF) against $signal routed signal nets in $::env(DEF)"
}
puts "rcx_extract: $written nets written to $::env(SPEF)"

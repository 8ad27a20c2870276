foreach lef $::env(IGR_TOP_LEFS) {
  read_lef $lef
}
read_def $::env(IGR_TOP_DEF)

set options {}
foreach {control value} {
  "Nets/Power" false "Nets/Ground" false
  "Layers/M8" false "Layers/M9" false "Layers/V7" false "Layers/V8" false
  "Instances/Physical/*" false "Misc/Instances/names" true "Blockages/*" true
  "Shape Types/Pins" false
} {
  lappend options -display_option [list $control $value]
}
save_image -width 2760 {*}$options $::env(IGR_TOP_PICTURE)

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# the supply straps would hide the signal and clock routing below them
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(OUT)

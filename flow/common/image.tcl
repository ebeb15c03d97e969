foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(IN_DEF)

# The supply grid would cover the cells, so it is left out.
save_image -width 2000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(OUT_PNG)

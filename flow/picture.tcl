# Picture of a placed DEF, for the run records

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -width 1000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Blockages/Placement true} \
  $::env(PICTURE_PNG)

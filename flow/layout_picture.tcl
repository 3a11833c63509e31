# Picture of the routed layout, for the run records

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -width 640 \
  -display_option {Misc/Instances/Names false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(PICTURE_PNG)

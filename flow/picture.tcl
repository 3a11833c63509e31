# Picture of a placed DEF, for the run records

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Density in bins of 40 um, coarse enough for a small picture
gui::set_heatmap Placement GridX 40
gui::set_heatmap Placement GridY 40

save_image -width 480 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Blockages/Placement true} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(PICTURE_PNG)

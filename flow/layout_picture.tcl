# Picture of the final layout

foreach lef $::env(STAGE_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

# Draw the layout without the supply nets
save_image -width 560 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(STAGE_IMAGE)
puts "layout_picture: $::env(STAGE_IMAGE)"

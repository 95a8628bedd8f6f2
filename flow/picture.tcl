# Layout pictures of the placed design

foreach lef $::env(STAGE_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)
set images $::env(STAGE_IMAGES)
file mkdir $images

# Draw the placement without the supply straps
set no_grid {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
save_image -width 1200 {*}$no_grid $images/placement.png
puts "picture: $images/placement.png"

# Draw the placement density over it
save_image -width 1200 {*}$no_grid -display_option {{Heat Maps/Placement Density} true} $images/density.png
puts "picture: $images/density.png"

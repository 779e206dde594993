# Drawing step of the layout picture

# Hide the supply straps so that the cells and macros show
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/names" visible true
gui::fit

# Write the picture
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
puts "layout picture: $::env(PICTURE_PNG)"

# Layout picture
#
# Run by OpenROAD with QT_QPA_PLATFORM=offscreen. PICTURE_DEF is the layout, PICTURE_LEFS the
# views it needs, PICTURE_PNG the picture and PICTURE_WIDTH its width in pixels.

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show cells and macros, without the tracks and the grid
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"

# Layout picture

source flow/platform.tcl
read_platform_lefs
read_def $::env(PICTURE_DEF)

# Hide the grid and the rows
foreach control {Nets/Power Nets/Ground} {
  gui::set_display_controls $control visible false
}
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
exit

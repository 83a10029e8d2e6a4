# Layout picture

source flow/platform.tcl
read_platform_lefs
if {[info exists ::env(PICTURE_LEF)]} {
  read_lef $::env(PICTURE_LEF)
}
read_def $::env(PICTURE_DEF)

# Draw the cells without the supply grid
set area {}
if {[info exists ::env(PICTURE_AREA)]} {
  set area [list -area $::env(PICTURE_AREA)]
}
save_image {*}$area -resolution $::env(PICTURE_RESOLUTION) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PICTURE_PNG)

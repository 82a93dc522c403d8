source flow/common/platform.tcl
source flow/common/lef.tcl
if {[info exists env(PICTURE_LEF)]} {
  read_lef $env(PICTURE_LEF)
}
read_def $env(PICTURE_DEF)

# Resolution in um per pixel keeps both levels near 700 pixels.
save_image -resolution $env(PICTURE_RESOLUTION) $env(PICTURE_PNG)

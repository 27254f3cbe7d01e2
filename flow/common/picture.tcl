# Layout picture from a DEF

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set resolution 1.0
if {[info exists ::env(LAYOUT_RESOLUTION)]} {
  set resolution $::env(LAYOUT_RESOLUTION)
}
save_image -resolution $resolution $::env(LAYOUT_IMAGE)

# Layout picture from a DEF

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
save_image -resolution 1.0 $::env(LAYOUT_IMAGE)

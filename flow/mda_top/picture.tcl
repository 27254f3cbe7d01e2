# Top layout picture from a DEF

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Cells, blockages and pins by default, and LAYOUT_LAYERS for wires
set options [list {Layers/* false} {Misc/Instances/* true} {Blockages/* true}]
set layers {Metal2 Metal3}
if {[info exists ::env(LAYOUT_LAYERS)]} {
  set layers $::env(LAYOUT_LAYERS)
}
foreach layer $layers {
  lappend options [list Layers/$layer true]
}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
set width 1000
if {[info exists ::env(LAYOUT_WIDTH)]} {
  set width $::env(LAYOUT_WIDTH)
}
save_image -width $width {*}$arguments $::env(LAYOUT_IMAGE)

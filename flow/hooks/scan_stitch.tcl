# First placement, then the scan chains

# With every pin fixed the flow skips its placement without pins, so the
# chains get a rough placement of their own to be ordered by.
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

source $::env(PROJECT_ROOT)/flow/scan/stitch.tcl

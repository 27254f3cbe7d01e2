# Bank column, partitions, halos and keep-outs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc ::um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc ::dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Macros by index in their instance names
set banks [dict create]
set parts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[string match RM_IHPSG13_2P_* [$master getName]] && [regexp {u_bank(\d)} $name -> index]} {
    dict set banks $index $inst
  } elseif {[$master getName] eq "mda_corr" && [regexp {^u_corr(\d)$} $name -> index]} {
    dict set parts $index $inst
  } else {
    error "macro $name ([$master getName]) has no place in the floorplan"
  }
}
if {[dict size $banks] != 8 || [dict size $parts] != 4} {
  error "expected 8 banks and 4 partitions, found [dict size $banks] and [dict size $parts]"
}
set bank_master [[dict get $banks 0] getMaster]
set part_master [[dict get $parts 0] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set part_width [um [$part_master getWidth]]
set part_height [um [$part_master getHeight]]

# Outline
# The notch starts at half the die's width and height, and the core keeps
# the die's margins along the notch too.
set core_xl [um [$core xMin]]
set core_yl [um [$core yMin]]
set core_xh [um [$core xMax]]
set core_yh [um [$core yMax]]
set notch_x [um [expr {[$die xMax] / 2}]]
set notch_y [um [expr {[$die yMax] / 2}]]
set margin_x [expr {$core_xl - [um [$die xMin]]}]
set margin_y [expr {$core_yl - [um [$die yMin]]}]
set inner_x [expr {$notch_x - $margin_x}]
set inner_y [expr {$notch_y - $margin_y}]

# Channels and halos
set halo 5.0
set pin_halo 20.0
set pin_channel 90.0
# The west channel has one gcell more than its wire count asks for, since
# the tree, the hold cells and the diodes at partitions 0 and 1 took its
# spare upright tracks (runs/top_routed.rst).
set west_channel 73.0
set part_channel 30.0
set south_strip 52.0
set stream_channel 45.0

# Partitions 0 and 1
# West of the column, unmirrored, so their pin groups at the south-east
# corners face the west channel. The south partitions stand as high as the
# notch lets them, which leaves no sliver of rows beside it, and partition 0
# sits one plain channel above partition 1.
set west_x [expr {$core_xl + $halo}]
set low_y [expr {$inner_y - $halo - $part_height}]
if {$low_y - $core_yl < $south_strip} {
  error "the south strip is [expr {$low_y - $core_yl}] um, under $south_strip um"
}
set place(0) [list $west_x [expr {$low_y + $part_height + $part_channel}] R0]
set place(1) [list $west_x $low_y R0]

# Partitions 2 and 3
# Side by side in the south half against the east edge, mirrored so their pin
# groups sit at their south-west corners, above the south strip. Partition
# 3's read streams rise from the strip into its west edge, so the channel
# between the two is sized for them, not kept plain.
set x3 [expr {$core_xh - $halo - $part_width}]
set x2 [expr {$x3 - $stream_channel - $part_width}]
set place(2) [list $x2 $low_y MY]
set place(3) [list $x3 $low_y MY]
if {[lindex $place(0) 1] + $part_height + $halo > $core_yh} {
  error "partition 0 ends above the core"
}

dict for {index inst} $parts {
  lassign $place($index) x y orient
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

# Bank column
# Four facing pairs from the south: each lower bank is flipped so that its
# pins, on its long bottom edge, face the 90 um channel shared with the upper
# bank. Banks 1 and 6 are read by partitions 0 and 1, so they take the pair
# nearest the middle, and the banks of partitions 2 and 3 take the south.
# The column stands against the north edge, and the height that the south
# strip adds to the die opens a passage under it from the west partitions to
# the fit.
set column_x [expr {$west_x + $part_width + $west_channel}]
set pairs {{3 4} {2 5} {6 1} {7 0}}
set column_height [expr {4 * (2 * $bank_height + $pin_channel) + 6 * $halo}]
set y [expr {$core_yh - $halo - $column_height}]
set pin_channels {}
foreach pair $pairs {
  lassign $pair lower upper
  set inst [dict get $banks $lower]
  $inst setOrient MX
  $inst setLocation [dbu $column_x] [dbu $y]
  $inst setPlacementStatus FIRM
  lappend pin_channels [list [expr {$y + $bank_height}] [expr {$y + $bank_height + $pin_channel}]]
  set y [expr {$y + $bank_height + $pin_channel}]
  set inst [dict get $banks $upper]
  $inst setOrient R0
  $inst setLocation [dbu $column_x] [dbu $y]
  $inst setPlacementStatus FIRM
  set y [expr {$y + $bank_height + 2 * $halo}]
}
set column_top [expr {$y - $halo}]
if {$column_top - $column_height - $halo < $core_yl} {
  error "the bank column is taller than the core"
}
set column_east [expr {$column_x + $bank_width}]
set strip [expr {$inner_x - $column_east - $halo}]
set east_channel [expr {$x2 - $column_east}]
if {$strip <= 0 || $column_x - $halo < [lindex $place(0) 0] + $part_width + $halo} {
  error "bank column does not fit between the west partitions and the notch"
}

# Halos
# Placement blockages, 20 um at a bank's pin edge and 5 um elsewhere, and the
# rows are cut 5 um from every macro.
foreach inst [concat [dict values $banks] [dict values $parts]] {
  set box [$inst getBBox]
  set below $halo
  set above $halo
  if {[$inst getMaster] eq $bank_master} {
    if {[$inst getOrient] eq "MX"} {
      set above $pin_halo
    } else {
      set below $pin_halo
    }
  }
  set xl [expr {max([$box xMin] - [dbu $halo], [$core xMin])}]
  set yl [expr {max([$box yMin] - [dbu $below], [$core yMin])}]
  set xh [expr {min([$box xMax] + [dbu $halo], [$core xMax])}]
  set yh [expr {min([$box yMax] + [dbu $above], [$core yMax])}]
  odb::dbBlockage_create $block $xl $yl $xh $yh
}
# Pieces of rows under 8 um tall are dropped, since the grid's straps do not
# reach cells there.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_height 8.0

# South strip and stream channel
# Partition 3's streams run under partition 2 and rise into its west pins
# through the channel between the two, so both are kept clear of cells. Cells
# under partition 3 would only add wires to the strip.
odb::dbBlockage_create $block [dbu $x2] [$core yMin] [$core xMax] [dbu $low_y]
odb::dbBlockage_create $block [dbu [expr {$x2 + $part_width + $halo}]] [dbu $low_y] \
  [dbu [expr {$x3 - $halo}]] [dbu [expr {$low_y + $part_height}]]

# Mouths of the pin channels
# The placer packed the read queues where the pin channels open into the west
# channel, and with the tree and the hold cells the global route then ran
# out of upright tracks there. Soft blockages keep global placement off each
# mouth and 20 um around it, and later cells may still be legalized there.
set mouth 20.0
foreach channel $pin_channels {
  lassign $channel channel_yl channel_yh
  set blockage [odb::dbBlockage_create $block [dbu [expr {$west_x + $part_width + $halo}]] \
    [dbu [expr {$channel_yl - $mouth}]] [dbu [expr {$column_x - $halo}]] [dbu [expr {$channel_yh + $mouth}]]]
  $blockage setSoft
}
# The same holds where partition 3's feed turns from the east channel into
# the south strip, beside partition 2's pin group.
set blockage [odb::dbBlockage_create $block [dbu [expr {$x2 - 2 * $mouth}]] [$core yMin] \
  [dbu [expr {$x2 - $halo}]] [dbu [expr {$low_y + $mouth}]]]
$blockage setSoft

puts [format "floorplan: banks %.2f x %.2f, partitions %.2f x %.2f" $bank_width $bank_height $part_width $part_height]
puts [format "floorplan: column x %.2f to %.2f, y %.2f to %.2f" $column_x $column_east [expr {$column_top - $halo - $column_height}] [expr {$column_top - $halo}]]
puts [format "floorplan: detector strip %.2f um, east channel %.2f um" $strip $east_channel]

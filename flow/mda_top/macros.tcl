# Partitions, bank block, halos and keep-outs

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

# Halos and channels
set halo 5.0
set pin_halo 20.0

# Partitions
# One column against the west edge, partition 0 at the top, every copy
# unmirrored with its pins on its east edge, facing the logic strip. Only
# plain channels of two halos lie between them. The partition's Metal3 pins
# lie on its own 0.42 um tracks, so each copy stands on the top's Metal3
# track grid (flow/common/tracks.tcl), where the router reaches them on
# track.
set track 0.42
set part_x [expr {$core_xl + $halo}]
set pitch [expr {$track * ceil(($part_height + 2 * $halo) / $track - 0.001)}]
set top_y [expr {$track * floor(($core_yh - $halo - $part_height) / $track + 0.001)}]
if {$top_y - 3 * $pitch < $core_yl + $halo - 0.001} {
  error "four partitions need [expr {4 * $pitch}] um, the core is [expr {$core_yh - $core_yl}] um high"
}
dict for {index inst} $parts {
  $inst setOrient R0
  $inst setLocation [dbu $part_x] [dbu [expr {$top_y - $index * $pitch}]]
  $inst setPlacementStatus FIRM
}
set part_east [expr {$part_x + $part_width}]

# Bank block
# Under the notch, against the east and south edges: two half columns of two
# facing pairs, so that the four banks of each pin channel open west into the
# strip. The write bus reaches both channels from the strip, so the half
# columns stand a plain channel of two halos apart. The south channel holds
# the banks of partitions 1 to 3, the north one those of partitions 0 and 1,
# and the banks with two readers take the west half column.
set east_column [expr {$core_xh - $halo - $bank_width}]
set west_column [expr {$east_column - 2 * $halo - $bank_width}]
set pin_channel [expr {floor(($inner_y - $core_yl - 4 * $bank_height - 4 * $halo) / 2.0)}]
set slots {
  {3 2 4 5}
  {6 1 7 0}
}
set y [expr {$core_yl + $halo}]
set pin_channels {}
foreach slot $slots {
  lassign $slot west_lower west_upper east_lower east_upper
  foreach {index x orient offset} [list $west_lower $west_column MX 0 $east_lower $east_column MX 0 \
      $west_upper $west_column R0 1 $east_upper $east_column R0 1] {
    set inst [dict get $banks $index]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu [expr {$y + $offset * ($bank_height + $pin_channel)}]]
    $inst setPlacementStatus FIRM
  }
  lappend pin_channels [list [expr {$y + $bank_height}] [expr {$y + $bank_height + $pin_channel}]]
  set y [expr {$y + 2 * $bank_height + $pin_channel + 2 * $halo}]
}
set bank_top [expr {$y - $halo}]
if {$bank_top > $inner_y} {
  error "the bank block stands [expr {$bank_top - $inner_y}] um into the notch"
}
set strip_north [expr {$inner_x - $part_east - $halo}]
set strip_south [expr {$west_column - $halo - $part_east - $halo}]
if {$strip_north <= 0 || $strip_south <= 0} {
  error "no logic strip between the partitions and the bank block"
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
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_height 8.0

# Mouths of the pin channels
# Soft blockages keep global placement off the 20 um in front of each pin
# channel and 20 um around it, where its wires turn into the strip.
set mouth 20.0
foreach channel $pin_channels {
  lassign $channel channel_yl channel_yh
  set blockage [odb::dbBlockage_create $block [dbu [expr {$west_column - $halo - $mouth}]] \
    [dbu [expr {$channel_yl - $mouth}]] [dbu [expr {$west_column - $halo}]] [dbu [expr {$channel_yh + $mouth}]]]
  $blockage setSoft
}

puts [format "floorplan: banks %.2f x %.2f, partitions %.2f x %.2f" $bank_width $bank_height $part_width $part_height]
puts [format "floorplan: pin channels %.2f um, bank block x %.2f to %.2f, top %.2f" $pin_channel $west_column \
  [expr {$east_column + $bank_width}] $bank_top]
puts [format "floorplan: logic strip %.2f um north, %.2f um south" $strip_north $strip_south]

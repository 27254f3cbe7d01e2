# Antenna diodes at the partitions' edges, then routing capacity by layer

# The top's wires to a partition end at gates inside it, and wires from it
# end at the top's gates, while neither level sees the other's side. Each
# partition input gets a diode beside its pin, and each gate that a
# partition drives gets one beside it, before the router runs.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes {}
foreach part [$block getInsts] {
  if {[[$part getMaster] getName] ne "mda_corr"} {
    continue
  }
  foreach pin [$part getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set places {}
    if {[$pin isInputSignal]} {
      lappend places [lrange [$pin getAvgXY] 1 2]
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend places [[$load getInst] getLocation]
        }
      }
    }
    foreach place $places {
      set inst [odb::dbInst_create $block $diode "antenna_[expr {[llength $diodes] + 1}]"]
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      lappend diodes $inst
    }
  }
}
puts "antenna diodes at the partitions' edges: [llength $diodes]"
global_connect

# Partition 3's pins face the south strip and the stream channel, which are
# kept clear of other cells. Their blockages are lifted while the diodes
# alone are legalized, and the diodes are then locked where they stand.
set lifted {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  set halo 0
  foreach inst [$block getInsts] {
    set macro [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$macro xMin] >= [$box xMin] && [$macro xMax] <= [$box xMax]
        && [$macro yMin] >= [$box yMin] && [$macro yMax] <= [$box yMax]} {
      set halo 1
      break
    }
  }
  if {!$halo} {
    lappend lifted [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getMaster] ne $diode} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $diodes {
  $inst setPlacementStatus LOCKED
}

# The lifted blockages come back in bands, with a hole for each diode, so
# that no fixed cell lies under a blockage.
foreach box $lifted {
  lassign $box xl yl xh yh
  set holes {}
  set edges [list $yl $yh]
  foreach inst $diodes {
    set cell [$inst getBBox]
    if {[$cell xMin] < $xh && [$cell xMax] > $xl && [$cell yMin] < $yh && [$cell yMax] > $yl} {
      lappend holes [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
      lappend edges [expr {max([$cell yMin], $yl)}] [expr {min([$cell yMax], $yh)}]
    }
  }
  set edges [lsort -integer -unique $edges]
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set x $xl
    foreach hole [lsort -integer -index 0 $holes] {
      lassign $hole hole_xl hole_yl hole_xh hole_yh
      if {$hole_yl >= $high || $hole_yh <= $low} {
        continue
      }
      if {$hole_xl > $x} {
        odb::dbBlockage_create $block $x $low $hole_xl $high
      }
      set x [expr {max($x, $hole_xh)}]
    }
    if {$x < $xh} {
      odb::dbBlockage_create $block $x $low $xh $high
    }
  }
}
check_placement -verbose

# The top's rows are sparse beside the partitions' logic, and its wires are
# long buses through the channels and the south strip, which holds no cells.
# Metal2 and Metal3 therefore keep less in reserve for pin access here.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

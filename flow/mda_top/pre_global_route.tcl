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

# The diodes alone are legalized, and then locked where they stand.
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
check_placement -verbose

# The top's rows are sparse outside the logic strip, and its wires are long
# buses through the strip and the pin channels. Metal2 and Metal3
# therefore keep less in reserve for pin access here.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# Each pin channel serves four banks from its west end only, so Metal3 keeps
# nothing back there. The channels hold only the read registers, hold cells
# and ties. The same holds for the 20 um mouth west of each channel, whose
# halo and soft blockage keep it clear of cells, and where the read data of
# the north channel turned into the strip over capacity.
set mouth 20.0
set dbu [$block getDbUnitsPerMicron]
set lower {}
set upper {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} {
    if {[$inst getOrient] eq "MX"} {
      lappend lower [$inst getBBox]
    } else {
      lappend upper [$inst getBBox]
    }
  }
}
foreach box $lower {
  set channel_yh {}
  foreach facing $upper {
    if {[$facing xMin] == [$box xMin] && [$facing yMin] > [$box yMax]
        && ($channel_yh eq {} || [$facing yMin] < $channel_yh)} {
      set channel_yh [$facing yMin]
    }
  }
  if {$channel_yh eq {}} {
    error "no bank faces the pin edge of the bank at ([$box xMin] [$box yMin])"
  }
  set_global_routing_region_adjustment [list [expr {[$box xMin] / double($dbu) - $mouth}] [expr {[$box yMax] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {$channel_yh / double($dbu)}]] -layer Metal3 -adjustment 0.0
}

# Metal-only ECO on a routed partition: the new cones are wired from spare
# cells, the dead gates are tied off, and only the touched nets are routed

# Libraries and the frozen database
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set tech_db [ord::get_db]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

set die_before [[$block getDieArea] ll]
lappend die_before {*}[[$block getDieArea] ur]
set pins_before {}
foreach bterm [$block getBTerms] {
  lappend pins_before [$bterm getName] [$bterm getBBox]
}

# Names as the netlists write them, without the database's escapes
proc plain {name} {
  return [string map {\\ ""} $name]
}
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [plain [$inst getName]] $inst
}
set nets [dict create]
foreach net [$block getNets] {
  dict set nets [plain [$net getName]] $net
}

proc find_inst {name} {
  if {![dict exists $::instances $name]} {
    error "ECO: no instance $name in the frozen database"
  }
  return [dict get $::instances $name]
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# An input port is read behind its port buffer, so that the port keeps its
# single buffered load.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || $bterm eq ""} {
    error "ECO: no port $name"
  }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

# Cone file
set endpoints {}
set leaves [dict create]
set gates {}
set cone_file [open $::env(ECO_CONE)]
foreach line [split [read $cone_file] "\n"] {
  set fields [split [string trim $line] " "]
  switch -- [lindex $fields 0] {
    endpoint {
      lappend endpoints [lrange $fields 1 3]
    }
    leaf {
      lassign $fields - name kind reference pin
      switch -- $kind {
        state {
          set net [[[find_inst $reference] findITerm $pin] getNet]
        }
        port {
          set net [port_net $reference]
        }
        net {
          if {![dict exists $nets $reference]} {
            error "ECO: no net $reference in the frozen database"
          }
          set net [dict get $nets $reference]
        }
        default {
          error "ECO: leaf $name of kind $kind is not handled"
        }
      }
      if {$net eq "NULL" || $net eq ""} {
        error "ECO: leaf $name has no net in the frozen database"
      }
      dict set leaves $name $net
    }
    gate {
      lappend gates [lrange $fields 1 end]
    }
    "" {
    }
    default {
      error "ECO: cone line not understood: $line"
    }
  }
}
close $cone_file
if {![llength $endpoints]} {
  error "ECO: the cone file names no changed register"
}

set used_spares {}
set tied_off {}
set removed_nets {}
set touched_nets {}

# Cells and wires as they stand, to show afterwards that only wires changed
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# Spare clusters: spare_NN_KIND cells, and their tie nets
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc tie_net {net} {
  if {$net eq "NULL" || $net eq ""} {
    return 0
  }
  set driver [driver_of $net]
  return [expr {$driver ne "" && [string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]}]
}
proc is_free_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && ![tie_net [$iterm getNet]]} {
      return 0
    }
  }
  return 1
}
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_} [$inst getName] - cluster]} {
    dict lappend clusters $cluster $inst
  }
}
if {![dict size $clusters]} {
  error "ECO: the frozen database holds no spare cells"
}

# Tie nets are dont_touch through the flow, and free during the edit
set tie_nets {}
foreach net [$block getNets] {
  if {[regexp {^spare_\d+_(lo|hi)_\d+$} [$net getName]]} {
    $net setDoNotTouch 0
    lappend tie_nets $net
  }
}
proc cluster_centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [inst_centre $inst] cx cy
    incr x $cx
    incr y $cy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# The cluster nearest the changed registers that holds a free spare of every
# cell of the cone
set target_x 0
set target_y 0
foreach endpoint $endpoints {
  lassign [inst_centre [find_inst [lindex $endpoint 0]]] cx cy
  incr target_x $cx
  incr target_y $cy
}
set target_x [expr {$target_x / [llength $endpoints]}]
set target_y [expr {$target_y / [llength $endpoints]}]
set ranked {}
dict for {cluster insts} $clusters {
  lassign [cluster_centre $insts] cx cy
  lappend ranked [list $cluster [expr {hypot($cx - $target_x, $cy - $target_y)}]]
}
set chosen {}
foreach item [lsort -real -index 1 $ranked] {
  lassign $item cluster distance
  set free [lmap inst [dict get $clusters $cluster] {expr {[is_free_spare $inst] ? $inst : [continue]}}]
  set picks {}
  foreach gate $gates {
    set master_name [lindex $gate 1]
    set pick ""
    foreach inst $free {
      if {[[$inst getMaster] getName] eq $master_name && [lsearch -exact $picks $inst] < 0} {
        set pick $inst
        break
      }
    }
    if {$pick eq ""} {
      break
    }
    lappend picks $pick
  }
  if {[llength $picks] == [llength $gates]} {
    set chosen $picks
    set chosen_cluster $cluster
    set chosen_distance $distance
    break
  }
}
if {![llength $chosen]} {
  error "ECO: no spare cluster holds free cells for the whole cone"
}
puts [format "ECO: cluster %s, %.1f um from the changed registers" $chosen_cluster [expr {$chosen_distance / [$block getDbUnitsPerMicron]}]]

# Nets of the cone: leaves, or new nets between spares
set new_nets [dict create]
proc eco_net {name} {
  if {[dict exists $::leaves $name]} {
    return [dict get $::leaves $name]
  }
  if {![dict exists $::new_nets $name]} {
    set count [expr {[dict size $::new_nets] + 1}]
    set net [odb::dbNet_create $::block "eco_mark_net_$count"]
    $net setSigType SIGNAL
    dict set ::new_nets $name $net
  }
  return [dict get $::new_nets $name]
}

# Each spare leaves its tie nets and takes its gate's connections
foreach gate $gates spare $chosen {
  set fields [lassign $gate name master_name]
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL"} {
      $iterm disconnect
      lappend touched_nets $net
    }
  }
  foreach connection $fields {
    lassign [split $connection "="] pin net_name
    set net [eco_net $net_name]
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "ECO: spare [$spare getName] has no pin $pin"
    }
    $iterm connect $net
    lappend touched_nets $net
  }
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "ECO: input [$spare getName]/[[$iterm getMTerm] getName] is left open"
    }
  }
  $spare setDoNotTouch 1
  lappend used_spares "[$spare getName] $master_name for $name"
}

# Changed registers take their new input
set old_nets {}
foreach endpoint $endpoints {
  lassign $endpoint name pin net_name
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  # The registers that the ECO rewires are kept by dont_touch, which is lifted
  # for the edit alone.
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL" && $old ne ""} {
    $iterm disconnect
    lappend old_nets $old
    lappend touched_nets $old
  }
  set net [eco_net $net_name]
  $iterm connect $net
  $inst setDoNotTouch $kept
  lappend touched_nets $net
}

# A tie net near a cell with room for another input. The spares that the
# change takes free their tie inputs, so a net of their own cluster has room
# for the gates that the change frees.
proc free_tie {inst} {
  lassign [inst_centre $inst] x y
  set best ""
  set best_distance 1e30
  foreach net [$::block getNets] {
    if {![regexp {^spare_\d+_(lo|hi)_\d+$} [$net getName]] || ![tie_net $net] || [load_count $net] >= 8} {
      continue
    }
    lassign [inst_centre [[driver_of $net] getInst]] cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no tie net has room for [$inst getName]"
  }
  return $best
}

# A gate that now drives nothing stays in place with its inputs on a tie net
# and its output open, and becomes a spare. Gates behind it follow.
proc tie_off {net} {
  if {[load_count $net]} {
    return
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    lappend ::removed_nets [$net getName]
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$inst isDoNotTouch] || [$master isBlock] || [$master findMTerm CLK] ne "NULL"} {
    return
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    $iterm disconnect
    if {[$iterm isInputSignal]} {
      set tie [free_tie $inst]
      $iterm connect $tie
      lappend ::touched_nets $tie
      lappend inputs $input
    }
  }
  lappend ::tied_off "[$inst getName] [$master getName]"
  lappend ::removed_nets [$net getName]
  odb::dbNet_destroy $net
  foreach input $inputs {
    lappend ::touched_nets $input
    tie_off $input
  }
}
foreach net $old_nets {
  tie_off $net
}

# Leaf nets gain loads, so the kit's fanout limit is checked on each
foreach net [concat [dict values $leaves] [lsort -unique $touched_nets]] {
  if {[catch {$net getName}]} {
    continue
  }
  if {[load_count $net] > 8} {
    error "ECO: net [$net getName] now has [load_count $net] loads, over the fanout limit of 8"
  }
}

# No cell may be added, moved, resized or removed
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    error "ECO: cell $name was added"
  }
  if {[dict get $start_places $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "ECO: cell $name was moved or resized"
  }
  dict unset start_places $name
}
if {[dict size $start_places]} {
  error "ECO: cells removed: [dict keys $start_places]"
}

# Touched nets are routed anew on the lower layers. Every other net is kept
# as it is, so that the held layers stay unchanged.
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $removed_nets $name] >= 0} {
    continue
  }
  if {[lsearch -exact $touched_nets $net] >= 0} {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted $name
  } else {
    $net setDoNotTouch 1
  }
}
set_net_routing -layers $::env(ECO_LAYERS) $rerouted
global_route -end_incremental

# Detailed routing, with antennas mended in metal, since a diode is a new cell
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1 -bridge_antennas
set antenna_count [check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.log]
if {$antenna_count} {
  error "ECO: $antenna_count antenna violations left after routing"
}

foreach net $tie_nets {
  if {[lsearch -exact $removed_nets [$net getName]] < 0} {
    $net setDoNotTouch 1
  }
}

# Outline and pins stay exactly as they were
set die_after [[$block getDieArea] ll]
lappend die_after {*}[[$block getDieArea] ur]
if {$die_after ne $die_before} {
  error "ECO: the die changed from $die_before to $die_after"
}
set pins_after {}
foreach bterm [$block getBTerms] {
  lappend pins_after [$bterm getName] [$bterm getBBox]
}
foreach {name box} $pins_before {
  set index [lsearch -exact $pins_after $name]
  if {$index < 0} {
    error "ECO: port $name is gone"
  }
  set after [lindex $pins_after [expr {$index + 1}]]
  foreach corner {xMin yMin xMax yMax} {
    if {[$box $corner] != [$after $corner]} {
      error "ECO: pin $name moved"
    }
  }
}

# Record of the change
set report [open $::env(ECO_REPORT) w]
proc record {channel text} {
  puts $text
  puts $channel $text
}
record $report "spare cluster used: $chosen_cluster"
record $report "spares taken into use: [llength $used_spares]"
foreach line $used_spares {
  record $report "  $line"
}
record $report "cells tied off: [llength $tied_off]"
foreach line $tied_off {
  record $report "  $line"
}
record $report "cells added, moved or removed: 0"
record $report "nets added: [dict size $new_nets]"
foreach net [dict values $new_nets] {
  record $report "  [$net getName]"
}
record $report "nets removed: [llength $removed_nets]"
foreach name $removed_nets {
  record $report "  $name"
}
record $report "nets whose pins changed, routed anew on $::env(ECO_LAYERS): [llength $rerouted]"
foreach name $rerouted {
  record $report "  $name"
}
close $report

write_db $::env(ECO_DB)

# Functional ECO on a routed partition: new cones in, dead gates out, placed and routed in place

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

set added_cells {}
set added_nets {}
set removed_cells {}
set removed_nets {}
set touched_nets {}

# Fill cells come out first, and are put back after routing
remove_fillers
global_route -start_incremental

# New nets and gates of the cones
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
    lappend ::added_nets [$net getName]
  }
  return [dict get $::new_nets $name]
}

set count 0
set new_insts {}
foreach gate $gates {
  set fields [lassign $gate name master_name]
  set master [$tech_db findMaster $master_name]
  if {$master eq "NULL" || $master eq ""} {
    error "ECO: no cell $master_name"
  }
  incr count
  set inst [odb::dbInst_create $block $master "eco_mark_$count"]
  lappend new_insts $inst
  lappend added_cells "[$inst getName] $master_name"
  foreach connection $fields {
    lassign [split $connection "="] pin net_name
    set net [eco_net $net_name]
    [$inst findITerm $pin] connect $net
    lappend touched_nets $net
  }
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
  }
  set net [eco_net $net_name]
  $iterm connect $net
  $inst setDoNotTouch $kept
  lappend touched_nets $net
}

# Sweep the gates that now drive nothing
proc sweep {net} {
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
    if {[$iterm isInputSignal] && $input ne "NULL"} {
      lappend inputs $input
    }
  }
  lappend ::removed_cells "[$inst getName] [$master getName]"
  odb::dbInst_destroy $inst
  lappend ::removed_nets [$net getName]
  odb::dbNet_destroy $net
  foreach input $inputs {
    lappend ::touched_nets $input
    sweep $input
  }
}
foreach net $old_nets {
  sweep $net
}

# Leaf nets gain loads, so the kit's fanout limit is checked on each
foreach net [dict values $leaves] {
  if {[load_count $net] > 8} {
    error "ECO: net [$net getName] now has [load_count $net] loads, over the fanout limit of 8"
  }
}

# Each new gate starts at the middle of the cells that it connects to
proc neighbours_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} {
        continue
      }
      set box [$other_inst getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {!$count} {
    return ""
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
for {set round 0} {$round < 3} {incr round} {
  foreach inst $new_insts {
    set centre [neighbours_centre $inst]
    if {$centre ne ""} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_insts {
  if {![$inst isPlaced]} {
    error "ECO: [$inst getName] connects to no placed cell"
  }
}

# Legalize the new gates alone: every other cell is locked meanwhile
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lsearch -exact $new_insts $inst] < 0 && [dict get $start_places $name] ne [$inst getLocation]} {
    lappend moved_cells $name
  }
}
global_connect

# Touched nets are routed anew
set rerouted {}
foreach net [lsort -unique $touched_nets] {
  if {[lsearch -exact $removed_nets [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}
global_route -end_incremental

# Detailed routing and antennas, as the flow's routing stage runs them
set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 5} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.log

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect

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
record $report "cells added: [llength $added_cells]"
foreach line $added_cells {
  record $report "  $line"
}
record $report "cells removed: [llength $removed_cells]"
foreach line $removed_cells {
  record $report "  $line"
}
record $report "cells moved (besides the new ones): [llength $moved_cells]"
foreach name $moved_cells {
  record $report "  $name"
}
record $report "nets added: [llength $added_nets]"
foreach name $added_nets {
  record $report "  $name"
}
record $report "nets removed: [llength $removed_nets]"
foreach name $removed_nets {
  record $report "  $name"
}
record $report "nets whose pins changed, their wires destroyed: [llength $rerouted]"
foreach name $rerouted {
  record $report "  $name"
}
record $report "antenna repair rounds: $antenna_rounds"
close $report

write_db $::env(ECO_DB)

# Metal-only ECO on a routed level: new cones and registers are built from
# the spare clusters, new flops join a scan chain, freed gates are tied off,
# and only the touched nets are routed again on the lower layers

# Libraries and the released database
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set tech_db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source $::env(FASTROUTE_TCL)
# Routing capacity by layer only: a level's own hook may add cells
source $::env(ECO_ROUTE_SETTINGS)

set fanout_limit 8

# Nets with wiring on a held layer, which the change must not route again
set held_nets [dict create]
set handle [open $::env(ECO_HELD_NETS)]
foreach name [split [read $handle] "\n"] {
  if {$name ne ""} {
    dict set held_nets $name 1
  }
}
close $handle
proc held {net} {
  return [dict exists $::held_nets [$net getName]]
}
set reach_clusters $::env(ECO_REACH_CLUSTERS)
set repeat_length [expr {$::env(ECO_REPEAT_UM) * $dbu}]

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
    error "ECO: no instance $name in the released database"
  }
  return [dict get $::instances $name]
}

proc find_net {name} {
  if {![dict exists $::nets $name]} {
    error "ECO: no net $name in the released database"
  }
  return [dict get $::nets $name]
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

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {value} {
  return [format %.1f [expr {$value / double($::dbu)}]]
}

# Centre of a net's driver, or of its port
proc net_point {net} {
  set driver [driver_of $net]
  if {$driver ne ""} {
    return [inst_centre [$driver getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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
set choices [dict create]
set constants [dict create]
set register_leaves [dict create]
set gates {}
set registers {}
set cone_file [open $::env(ECO_CONE)]
foreach line [split [read $cone_file] "\n"] {
  set fields [split [string trim $line] " "]
  switch -- [lindex $fields 0] {
    endpoint {
      lappend endpoints [lrange $fields 1 3]
    }
    leaf {
      set fields [lassign $fields - name kind]
      switch -- $kind {
        state {
          lassign $fields reference pin
          set net [[[find_inst $reference] findITerm $pin] getNet]
          if {$net eq "NULL" || $net eq ""} {
            error "ECO: leaf $name has no net in the released database"
          }
          dict set leaves $name $net
        }
        port {
          dict set leaves $name [port_net [lindex $fields 0]]
        }
        net {
          if {![llength $fields]} {
            error "ECO: leaf $name names no layout net"
          }
          dict set choices $name [lmap reference $fields {find_net $reference}]
        }
        register {
          dict set register_leaves $name [lindex $fields 0]
        }
        const {
          dict set constants $name [lindex $fields 0]
        }
        default {
          error "ECO: leaf $name of kind $kind is not handled"
        }
      }
    }
    gate {
      lappend gates [lrange $fields 1 end]
    }
    register {
      lappend registers [lrange $fields 1 end]
    }
    "" {
    }
    default {
      if {![string match "#*" [lindex $fields 0]]} {
        error "ECO: cone line not understood: $line"
      }
    }
  }
}
close $cone_file
if {![llength $endpoints] && ![llength $registers]} {
  error "ECO: the cone file names no changed or new register"
}

set used_spares {}
set tied_off {}
set removed_nets {}
set touched_nets {}
set repeaters {}

# Cells and wires as they stand, to show afterwards that only wires changed
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# Spare clusters: spare_NN_KIND cells, and their tie nets
proc tie_net {net} {
  if {$net eq "NULL" || $net eq ""} {
    return 0
  }
  set driver [driver_of $net]
  return [expr {$driver ne "" && [string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]}]
}
proc tie_level {net} {
  set master [[[driver_of $net] getInst] getMaster]
  return [expr {[$master getName] eq "sg13g2_tiehi" ? 1 : 0}]
}
proc is_free_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "CLK"} {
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
  error "ECO: the released database holds no spare cells"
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
set cluster_points [dict create]
dict for {cluster insts} $clusters {
  dict set cluster_points $cluster [cluster_centre $insts]
}
set taken {}

# Tie nets are dont_touch through the flow, and free during the edit
set tie_nets {}
foreach net [$block getNets] {
  if {[regexp {^spare_\d+_(lo|hi)_\d+$} [$net getName]]} {
    $net setDoNotTouch 0
    lappend tie_nets $net
  }
}

# A free spare of the cell in one of the clusters nearest the point
proc take_spare {master_name point what} {
  set ranked [lsort -integer -index 1 [lmap {cluster centre} $::cluster_points {
    list $cluster [distance $centre $point]
  }]]
  foreach item [lrange $ranked 0 [expr {$::reach_clusters - 1}]] {
    set cluster [lindex $item 0]
    foreach inst [dict get $::clusters $cluster] {
      if {[[$inst getMaster] getName] eq $master_name && [lsearch -exact $::taken $inst] < 0 && [is_free_spare $inst]} {
        lappend ::taken $inst
        return $inst
      }
    }
  }
  set names [lmap item [lrange $ranked 0 [expr {$::reach_clusters - 1}]] {lindex $item 0}]
  set ends [concat [lmap endpoint $::endpoints {lindex $endpoint 0}] [lmap register $::registers {lindex $register 0}]]
  error "ECO: no free $master_name in the clusters nearest ([um [lindex $point 0]], [um [lindex $point 1]]) um ([join $names {, }]) for $what, in the cone of [join $ends {, }]"
}

# Elements of the cone: gates and new registers, each with its pins' nets
set elements {}
foreach gate $gates {
  set fields [lassign $gate name master_name]
  lappend elements [list gate $name $master_name $fields]
}
foreach register $registers {
  set fields [lassign $register name master_name]
  lappend elements [list register $name $master_name $fields]
}
set endpoint_of [dict create]
foreach endpoint $endpoints {
  lassign $endpoint name pin net_name
  dict lappend endpoint_of $net_name $name
}

# Fixed points of a cone net: the drivers of the leaves that it is, and the
# registers that it feeds. A reused net with candidates all over the die
# (a reset, say) gives no point until it is chosen.
proc fixed_points {net_name} {
  set points {}
  if {[dict exists $::leaves $net_name]} {
    set point [net_point [dict get $::leaves $net_name]]
    if {$point ne ""} {
      lappend points $point
    }
  }
  if {[dict exists $::choices $net_name]} {
    set candidates [dict get $::choices $net_name]
    set candidate_points [lmap net $candidates {net_point $net}]
    set first [lindex $candidate_points 0]
    set spread 0
    foreach point $candidate_points {
      set spread [expr {max($spread, [distance $point $first])}]
    }
    if {$spread < 200 * $::dbu} {
      lappend points $first
    }
  }
  if {[dict exists $::endpoint_of $net_name]} {
    foreach name [dict get $::endpoint_of $net_name] {
      lappend points [inst_centre [find_inst $name]]
    }
  }
  return $points
}

# Places: rounds of averaging over each element's nets, with the spares
# taken so far held where they are
set placed [dict create]
proc element_nets {element} {
  lassign $element kind name master_name fields
  set result {}
  foreach connection $fields {
    lassign [split $connection "="] pin net_name
    if {$pin eq "CLK"} {
      continue
    }
    lappend result $net_name
  }
  return $result
}
proc targets {} {
  set position [dict create]
  set fallback {}
  foreach element $::elements {
    foreach net_name [element_nets $element] {
      foreach point [fixed_points $net_name] {
        lappend fallback $point
      }
    }
  }
  set mean_x 0
  set mean_y 0
  foreach point $fallback {
    incr mean_x [lindex $point 0]
    incr mean_y [lindex $point 1]
  }
  set start [list [expr {$mean_x / max(1, [llength $fallback])}] [expr {$mean_y / max(1, [llength $fallback])}]]
  foreach element $::elements {
    set name [lindex $element 1]
    dict set position $name [expr {[dict exists $::placed $name] ? [dict get $::placed $name] : $start}]
  }
  for {set round 0} {$round < 40} {incr round} {
    foreach element $::elements {
      set name [lindex $element 1]
      if {[dict exists $::placed $name]} {
        continue
      }
      set points {}
      foreach net_name [element_nets $element] {
        # Existing nets pull three times as hard as new ones, so that their
        # own paths gain short branches and the new nets take the distance
        foreach point [fixed_points $net_name] {
          lappend points $point $point $point
        }
        foreach other $::elements {
          set other_name [lindex $other 1]
          if {$other_name ne $name && [lsearch -exact [element_nets $other] $net_name] >= 0} {
            lappend points [dict get $position $other_name]
          }
        }
        if {[dict exists $::register_leaves $net_name]} {
          set owner [dict get $::register_leaves $net_name]
          if {$owner ne $name && [dict exists $position $owner]} {
            lappend points [dict get $position $owner]
          }
        }
      }
      if {[llength $points]} {
        set x 0
        set y 0
        foreach point $points {
          incr x [lindex $point 0]
          incr y [lindex $point 1]
        }
        dict set position $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
      }
    }
  }
  return $position
}

# New registers take the cluster flop, then gates are taken one at a time,
# the most tied to fixed points first
proc cone_of {name} {
  return [expr {[llength $::endpoints] ? [lindex [lindex $::endpoints 0] 0] : $name}]
}
set spare_of [dict create]
set order {}
foreach element $elements {
  lassign $element kind name
  set weight 0
  foreach net_name [element_nets $element] {
    incr weight [llength [fixed_points $net_name]]
  }
  lappend order [list [expr {$kind eq "register" ? 1000 : $weight}] $name $element]
}
foreach item [lsort -integer -decreasing -index 0 $order] {
  set element [lindex $item 2]
  lassign $element kind name master_name fields
  set position [dict get [targets] $name]
  set spare_master [expr {$kind eq "register" ? $::env(ECO_SPARE_FLOP) : $master_name}]
  set spare [take_spare $spare_master $position "$kind $name ($master_name)"]
  dict set spare_of $name $spare
  dict set placed $name [inst_centre $spare]
}
foreach element $elements {
  set name [lindex $element 1]
  set spare [dict get $spare_of $name]
  lassign [dict get $cluster_points [lindex [regexp -inline {^spare_\d+} [$spare getName]] 0]] x y
  puts "ECO: [lindex $element 0] $name ([lindex $element 2]) takes [$spare getName] at ([um $x], [um $y]) um"
}
if {[info exists ::env(ECO_STOP_AFTER_MAPPING)]} {
  puts "ECO: every element of the cone has a spare within reach"
  exit 0
}

# Nets of the cone: leaves, reused layout nets, the new registers' outputs,
# tie nets for constants, or new nets between spares
set new_nets [dict create]
proc new_net {name} {
  set count [expr {[dict size $::new_nets] + 1}]
  set net [odb::dbNet_create $::block "eco_net_$count"]
  $net setSigType SIGNAL
  dict set ::new_nets $name $net
  return $net
}
# A tie net of the wanted level in the cluster nearest the point. Where that
# cluster's nets of the level are full, a free spare gate's input moves to a
# net of the other level with room, since a held gate may sit on either;
# the flop's inputs keep their levels.
proc cluster_tie {point level} {
  set nearest [lindex [lsort -integer -index 1 [lmap {cluster centre} $::cluster_points {
    list $cluster [distance $centre $point]
  }]] 0]
  lassign $nearest cluster here
  if {$here > $::tie_reach} {
    return ""
  }
  set same {}
  set other {}
  foreach net [$::block getNets] {
    if {![regexp "^${cluster}_(lo|hi)_\\d+$" [$net getName]] || ![tie_net $net] || [held $net]} {
      continue
    }
    if {[tie_level $net] == $level} {
      lappend same $net
    } else {
      lappend other $net
    }
  }
  foreach net $same {
    if {[load_count $net] < $::fanout_limit} {
      return $net
    }
  }
  set spare_room ""
  foreach net $other {
    if {[load_count $net] < $::fanout_limit} {
      set spare_room $net
      break
    }
  }
  if {$spare_room eq ""} {
    return ""
  }
  foreach net $same {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [$inst findITerm CLK] ne "NULL" || [lsearch -exact $::taken $inst] >= 0
          || ![string match "${cluster}_*" [$inst getName]]} {
        continue
      }
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $spare_room
      $inst setDoNotTouch 1
      lappend ::touched_nets $net $spare_room
      lappend ::moved_ties "[$inst getName]/[[$iterm getMTerm] getName] from [$net getName] to [$spare_room getName]"
      return $net
    }
  }
  return ""
}
set tie_reach [expr {40 * $dbu}]
set moved_ties {}

proc free_tie_near {point level} {
  if {$level ne ""} {
    set net [cluster_tie $point $level]
    if {$net ne ""} {
      return $net
    }
  }
  set best ""
  set best_distance 1e30
  foreach net [$::block getNets] {
    if {![regexp {^spare_\d+_(lo|hi)_\d+$} [$net getName]] || ![tie_net $net] || [load_count $net] >= $::fanout_limit
        || [held $net]} {
      continue
    }
    if {$level ne "" && [tie_level $net] != $level} {
      continue
    }
    set here [distance [inst_centre [[driver_of $net] getInst]] $point]
    if {$here < $best_distance} {
      set best $net
      set best_distance $here
    }
  }
  if {$best eq ""} {
    error "ECO: no tie net with room near ([um [lindex $point 0]], [um [lindex $point 1]]) um"
  }
  return $best
}
proc eco_net {name reader} {
  if {[dict exists $::leaves $name]} {
    return [dict get $::leaves $name]
  }
  if {[dict exists $::new_nets $name]} {
    return [dict get $::new_nets $name]
  }
  set point [inst_centre $reader]
  if {[dict exists $::choices $name]} {
    set best ""
    foreach net [dict get $::choices $name] {
      if {[load_count $net] >= $::fanout_limit || [held $net]} {
        continue
      }
      set here 1e30
      foreach iterm [$net getITerms] {
        set here [expr {min($here, [distance [inst_centre [$iterm getInst]] $point])}]
      }
      if {$best eq "" || $here < $best_distance} {
        set best $net
        set best_distance $here
      }
    }
    if {$best eq ""} {
      error "ECO: every layout net for $name is at the fanout limit or has wiring on a held layer"
    }
    dict set ::leaves $name $best
    return $best
  }
  if {[dict exists $::constants $name]} {
    return [free_tie_near $point [dict get $::constants $name]]
  }
  return [new_net $name]
}

# A spare leaves its tie nets and takes its element's connections. A new
# register's clock stays on the spare flop's own tree net.
proc take_over {spare connections what} {
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [[$iterm getMTerm] getName] ne "CLK" && [tie_net $net]} {
      $iterm disconnect
      lappend ::touched_nets $net
    }
  }
  foreach connection $connections {
    lassign [split $connection "="] pin net_name
    if {$pin eq "CLK"} {
      continue
    }
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "ECO: spare [$spare getName] has no pin $pin"
    }
    if {[dict exists $::register_leaves $net_name] && [$iterm isOutputSignal]} {
      set net [new_net $net_name]
      dict set ::leaves $net_name $net
    } else {
      set net [eco_net $net_name $spare]
    }
    $iterm connect $net
    lappend ::touched_nets $net
  }
  $spare setDoNotTouch 1
  lappend ::used_spares "[$spare getName] [[$spare getMaster] getName] for $what"
}

# Registers first, so that their outputs exist before the gates read them
foreach element $elements {
  lassign $element kind name master_name fields
  if {$kind eq "register"} {
    take_over [dict get $spare_of $name] $fields "register $name"
  }
}
foreach element $elements {
  lassign $element kind name master_name fields
  if {$kind eq "gate"} {
    take_over [dict get $spare_of $name] $fields "$name ($master_name)"
  }
}

# The spare flops' scan and data inputs that the cone does not name stay on
# their ties until the scan step below
foreach spare [dict values $spare_of] {
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      set name [[$iterm getMTerm] getName]
      if {$name ni {SCD SCE}} {
        error "ECO: input [$spare getName]/$name is left open"
      }
    }
  }
}

# Changed registers take their new input
set old_nets {}
foreach endpoint $endpoints {
  lassign $endpoint name pin net_name
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL" && $old ne ""} {
    $iterm disconnect
    lappend old_nets $old
    lappend touched_nets $old
  }
  set net [eco_net $net_name $inst]
  $iterm connect $net
  $inst setDoNotTouch $kept
  lappend touched_nets $net
}

# Scan: each new register goes into the chain of the nearest flop on its
# clock, ahead of that flop, and takes the nearest shift enable with room
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set input ""
    foreach pin {A CLK} {
      set iterm [$cell findITerm $pin]
      if {$iterm ne "NULL" && $iterm ne ""} {
        set input [$iterm getNet]
        break
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return ""
    }
    set net $input
  }
  return ""
}
proc scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

# Hold repair may put buffers or delay cells on a shift path, so chains are
# followed through single-input cells with an X output
proc pass_cell {inst} {
  set master [$inst getMaster]
  return [expr {[string match "sg13g2_buf_*" [$master getName]] || [string match "sg13g2_dlygate*" [$master getName]]}]
}
proc scan_source {net} {
  for {set hops 0} {$hops < 16} {incr hops} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list port $net]
    }
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "Q" && [scan_flop $inst]} {
      return [list flop $inst]
    }
    if {![pass_cell $inst]} {
      return [list other $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list other ""]
}
proc scan_next {net} {
  set found {}
  set queue [list $net]
  for {set hops 0} {$hops < 16 && [llength $queue]} {incr hops} {
    set following {}
    foreach current $queue {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD" && [scan_flop $inst]} {
          lappend found $inst
        } elseif {[pass_cell $inst]} {
          lappend following [[$inst findITerm X] getNet]
        }
      }
    }
    set queue $following
  }
  return $found
}
proc chain_port {inst} {
  for {set count 0} {$count < 10000} {incr count} {
    lassign [scan_source [[$inst findITerm SCD] getNet]] kind source
    if {$kind ne "flop"} {
      if {$kind eq "port" && [llength [$source getBTerms]]} {
        return [list [[lindex [$source getBTerms] 0] getName] $count]
      }
      return [list "" $count]
    }
    set inst $source
  }
  error "ECO: the scan path through [$inst getName] loops"
}
proc chain_length {port_name} {
  set net [[$::block findBTerm $port_name] getNet]
  for {set length 0} {$length < 10000} {incr length} {
    set next [scan_next $net]
    if {[llength $next] > 1} {
      error "ECO: the chain from $port_name forks into [llength $next] flops"
    }
    if {![llength $next]} {
      return $length
    }
    set net [[lindex $next 0] findITerm Q]
    set net [$net getNet]
  }
  error "ECO: the chain from $port_name loops"
}
proc enable_nets {} {
  set result {}
  foreach inst [$::block getInsts] {
    if {![scan_flop $inst] || [string match spare_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm SCE] getNet]
    if {$net ne "NULL" && ![tie_net $net]} {
      dict set result [$net getName] $net
    }
  }
  return [dict values $result]
}

set chain_changes {}
if {[llength $registers]} {
  set enables [enable_nets]
  foreach register $registers {
    set name [lindex $register 0]
    set spare [dict get $spare_of $name]
    set point [inst_centre $spare]
    set root [clock_root $spare]
    if {$root eq ""} {
      error "ECO: the clock of [$spare getName] reaches no port"
    }

    # Nearest flop on a chain of the same clock, whose scan data comes from
    # another flop, so that the new register sits between two chain flops
    set best ""
    foreach inst [$block getInsts] {
      if {$inst eq $spare || ![scan_flop $inst] || [string match spare_* [$inst getName]]} {
        continue
      }
      set here [distance [inst_centre $inst] $point]
      if {$best ne "" && $here >= $best_distance} {
        continue
      }
      if {[lindex [scan_source [[$inst findITerm SCD] getNet]] 0] ne "flop" || [clock_root $inst] ne $root} {
        continue
      }
      set best $inst
      set best_distance $here
    }
    if {$best eq ""} {
      error "ECO: no chain flop on $root for [$spare getName]"
    }
    lassign [chain_port $best] port position
    if {$port eq ""} {
      error "ECO: the chain through [$best getName] starts at no scan input"
    }
    set length_before [chain_length $port]

    set shift_net [[$best findITerm SCD] getNet]
    set previous [lindex [scan_source $shift_net] 1]
    set output [[$spare findITerm Q] getNet]
    if {$output eq "NULL" || $output eq ""} {
      error "ECO: the new register [$spare getName] drives nothing"
    }
    foreach pin {SCD SCE} {
      set iterm [$spare findITerm $pin]
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        $iterm disconnect
        lappend touched_nets $net
      }
    }
    $spare setDoNotTouch 0
    [$spare findITerm SCD] connect $shift_net
    set kept [$best isDoNotTouch]
    $best setDoNotTouch 0
    [$best findITerm SCD] disconnect
    [$best findITerm SCD] connect $output
    $best setDoNotTouch $kept

    set enable ""
    foreach net $enables {
      if {[load_count $net] >= $fanout_limit || [held $net]} {
        continue
      }
      set here 1e30
      foreach iterm [$net getITerms] {
        set here [expr {min($here, [distance [inst_centre [$iterm getInst]] $point])}]
      }
      if {$enable eq "" || $here < $enable_distance} {
        set enable $net
        set enable_distance $here
      }
    }
    if {$enable eq ""} {
      error "ECO: every shift enable net is at the fanout limit"
    }
    [$spare findITerm SCE] connect $enable
    $spare setDoNotTouch 1
    lappend touched_nets $shift_net $output $enable

    set length_after [chain_length $port]
    if {$length_after != $length_before + 1} {
      error "ECO: chain $port went from $length_before to $length_after flops"
    }
    regexp {\[(\d+)\]} $port - bit
    lappend chain_changes [list $bit $root $length_after [$spare getName] [$previous getName] [$best getName] \
      [um $enable_distance] [$enable getName]]
  }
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
      set tie [free_tie_near [inst_centre $inst] ""]
      $iterm connect $tie
      lappend ::touched_nets $tie
      lappend inputs $input
    }
  }
  $inst setDoNotTouch 1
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

# Long new nets get a buffer made of two spare inverters of one cluster near
# their middle, since a spare gate drives them from one end
proc pin_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [inst_centre [$iterm getInst]]
  }
  return $points
}
proc span {net} {
  set points [pin_points $net]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
if {$repeat_length > 0} {
  foreach {name net} $new_nets {
    if {[span $net] <= $repeat_length} {
      continue
    }
    set driver [driver_of $net]
    set from [inst_centre [$driver getInst]]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set x 0
    set y 0
    foreach iterm $loads {
      lassign [inst_centre [$iterm getInst]] lx ly
      incr x $lx
      incr y $ly
    }
    set to [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
    set middle [list [expr {([lindex $from 0] + [lindex $to 0]) / 2}] [expr {([lindex $from 1] + [lindex $to 1]) / 2}]]
    set first [take_spare sg13g2_inv_1 $middle "the first repeater of [$net getName]"]
    set second [take_spare sg13g2_inv_1 [inst_centre $first] "the second repeater of [$net getName]"]
    set inner [odb::dbNet_create $block "[$net getName]_inverted"]
    set outer [odb::dbNet_create $block "[$net getName]_repeated"]
    foreach spare [list $first $second] {
      $spare setDoNotTouch 0
      set input [[$spare findITerm A] getNet]
      [$spare findITerm A] disconnect
      lappend touched_nets $input
    }
    foreach iterm $loads {
      set inst [$iterm getInst]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $outer
      $inst setDoNotTouch $kept
    }
    [$first findITerm A] connect $net
    [$first findITerm Y] connect $inner
    [$second findITerm A] connect $inner
    [$second findITerm Y] connect $outer
    $first setDoNotTouch 1
    $second setDoNotTouch 1
    lappend touched_nets $net $inner $outer
    dict set new_nets "[$net getName]_inverted" $inner
    dict set new_nets "[$net getName]_repeated" $outer
    lappend used_spares "[$first getName] sg13g2_inv_1 for a repeater of [$net getName]" \
      "[$second getName] sg13g2_inv_1 for a repeater of [$net getName]"
  }
}

# Tie nets stay short: a constant or a freed gate far from its tie cell
# would carry a long wire for nothing
set tie_limit [expr {$::env(ECO_TIE_SPAN_UM) * $dbu}]
foreach net [lsort -unique $touched_nets] {
  if {[catch {$net getName}] || ![regexp {^spare_\d+_(lo|hi)_\d+$} [$net getName]]} {
    continue
  }
  if {[span $net] > $tie_limit} {
    error "ECO: tie net [$net getName] spans [um [span $net]] um, over $::env(ECO_TIE_SPAN_UM) um"
  }
}

# Leaf nets gain loads, so the kit's fanout limit is checked on each
foreach net [concat [dict values $leaves] [lsort -unique $touched_nets]] {
  if {[catch {$net getName}]} {
    continue
  }
  if {[load_count $net] > $fanout_limit} {
    error "ECO: net [$net getName] now has [load_count $net] loads, over the fanout limit of $fanout_limit"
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
foreach net [lsort -unique $touched_nets] {
  if {![catch {$net getName}] && [held $net]} {
    error "ECO: net [$net getName] must be routed again, and has wiring on a held layer"
  }
}
set rerouted {}
set lengths {}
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
    lappend lengths "$name [um [span $net]]"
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

# Chain record: the released stitch record with the changed chains' lengths
set record_in [open $::env(ECO_CHAIN_RECORD_IN)]
set record_lines [split [string trim [read $record_in]] "\n"]
close $record_in
set record_out [open $::env(ECO_CHAIN_RECORD_OUT) w]
foreach line $record_lines {
  if {![regexp {^scan chain (\d+) on (\S+): (\d+) flops$} $line - bit clock count]} {
    error "ECO: chain record line not understood: $line"
  }
  foreach change $chain_changes {
    if {[lindex $change 0] == $bit} {
      if {[lindex $change 2] != $count + 1} {
        error "ECO: chain $bit held $count flops in the record and [lindex $change 2] now"
      }
      set count [lindex $change 2]
    }
  }
  puts $record_out "scan chain $bit on $clock: $count flops"
}
close $record_out

# Record of the change
set report [open $::env(ECO_REPORT) w]
proc record {channel text} {
  puts $text
  puts $channel $text
}
record $report "spares taken into use: [llength $used_spares]"
foreach line $used_spares {
  record $report "  $line"
}
foreach register $registers {
  set name [lindex $register 0]
  record $report "new register $name is [[dict get $spare_of $name] getName]"
}
foreach change $chain_changes {
  lassign $change bit root length spare previous next enable_distance enable
  record $report "scan chain $bit on $root: $length flops, [plain $spare] between [plain $previous] and [plain $next], shift enable from $enable ($enable_distance um)"
}
record $report "spare inputs moved to a tie net of the other level: [llength $moved_ties]"
foreach line $moved_ties {
  record $report "  $line"
}
record $report "cells tied off: [llength $tied_off]"
foreach line $tied_off {
  record $report "  $line"
}
record $report "cells added, moved or removed: 0"
record $report "nets added: [dict size $new_nets]"
foreach net [dict values $new_nets] {
  record $report "  [$net getName] [um [span $net]] um"
}
record $report "nets removed: [llength $removed_nets]"
foreach name $removed_nets {
  record $report "  $name"
}
record $report "nets whose pins changed, routed anew on $::env(ECO_LAYERS): [llength $rerouted]"
foreach line $lengths {
  record $report "  $line um"
}
close $report

write_db $::env(ECO_DB)

# Stitch the scan chains by location

# Chains follow the clock domains. SCAN_CHAINS lists each domain's root clock
# port with the scan_in/scan_out bits of its chains (clk:0,1,2,3). The flops
# of a domain are cut into vertical stripes, one chain each, and every stripe
# is walked in a serpentine of horizontal bands, so that the shift wires stay
# short. A chain never ends on a synchronizer's first stage (names matching a
# pattern of SCAN_SYNC_FIRST), because its scan output would then carry a
# value that has not settled.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set max_length $::env(SCAN_MAX_LENGTH)
set band_height [expr {round(40.0 * $dbu)}]

proc ::clock_root {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return {}
    }
    if {[string match *inv* [[$driver getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
  }
  return {}
}

proc ::serpentine {insts band_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc ::is_sync_first {inst} {
  if {![info exists ::env(SCAN_SYNC_FIRST)]} {
    return 0
  }
  foreach pattern $::env(SCAN_SYNC_FIRST) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Removes the cells that drive a net and, behind them, every cell that then
# drives nothing
proc ::remove_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend inputs [$term getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      set loads 0
      foreach term [$input getITerms] {
        if {[$term isInputSignal]} {
          incr loads
        }
      }
      if {!$loads && ![llength [$input getBTerms]]} {
        ::remove_driver $input
        odb::dbNet_destroy $input
      }
    }
  }
}

# Scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set root [::clock_root [$inst findITerm CLK]]
  if {![llength $root]} {
    error "no clock port reaches [$inst getName]"
  }
  lassign $root port inverted
  if {$inverted} {
    error "[$inst getName] takes the falling edge of $port, which these chains do not order"
  }
  dict lappend domains $port $inst
}

set chains {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] port bits
  dict set chains $port [split $bits ,]
}
foreach port [dict keys $domains] {
  if {![dict exists $chains $port]} {
    error "flops on $port have no chain in SCAN_CHAINS"
  }
}

set stitched 0
dict for {port bits} $chains {
  if {![dict exists $domains $port]} {
    error "SCAN_CHAINS names $port, which clocks no flop"
  }
  set flops [dict get $domains $port]
  set count [llength $bits]
  set length [expr {([llength $flops] + $count - 1) / $count}]
  if {$length > $max_length} {
    error "$port has [llength $flops] flops, more than $count chains of $max_length"
  }

  # Stripes from west to east
  set by_x [lmap item [lsort -integer -index 0 [lmap inst $flops {list [lindex [$inst getLocation] 0] $inst}]] {lindex $item 1}]
  set start 0
  foreach bit $bits {
    set stripe [lrange $by_x $start [expr {$start + $length - 1}]]
    incr start $length
    set order [::serpentine $stripe $band_height]

    # Keep a synchronizer's first stage off the end
    for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
      if {![::is_sync_first [lindex $order $last]]} {
        break
      }
    }
    set order [concat [lrange $order 0 $last-1] [lrange $order $last+1 end] [list [lindex $order $last]]]
    if {[::is_sync_first [lindex $order end]]} {
      error "chain $bit holds only synchronizer first stages"
    }

    # Scan input to the first flop, each output to the next flop
    set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
    foreach inst $order {
      set dont_touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
      }
      $inst setDoNotTouch $dont_touch
      set previous [$q getNet]
    }

    # Last flop to the scan output, through a buffer of its own, in place of
    # the constant that the RTL drives there
    set out_net [[$block findBTerm "scan_out\[$bit\]"] getNet]
    ::remove_driver $out_net
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_buffer_$bit"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1

    puts "scan chain $bit on $port: [llength $order] flops"
    incr stitched [llength $order]
  }
}
global_connect
puts "scan stitch: $stitched flops"

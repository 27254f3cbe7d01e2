# Spare cell clusters after global placement

# The sites come from flow/hooks/spare_sites.py, over the registers' placed
# positions. Each cluster's flop takes the clock port of the register at its
# site, or SPARE_CLOCK where that register sits behind a clock gate, so that
# a spare flop never depends on an enable.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cluster content: name and cell. Inputs are tied high up to the tie cell's
# fanout, the flop's reset first, and low after that; the flop's scan enable
# and data are always low.
set ::spare_cells {
  flop   sg13g2_sdfrbpq_1
  inv_a  sg13g2_inv_1
  inv_b  sg13g2_inv_1
  nand2  sg13g2_nand2_1
  nand3  sg13g2_nand3_1
  nor2   sg13g2_nor2_1
  a21oi  sg13g2_a21oi_1
  o21ai  sg13g2_o21ai_1
  mux2   sg13g2_mux2_1
  xnor2  sg13g2_xnor2_1
}
set tie_fanout 8

# Registers, their places and clocks
set handle [open $::env(REPORTS_DIR)/spare_registers.txt w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm Q] eq "NULL"} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    error "spares: $block already holds spare [$inst getName]"
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    error "spares: register [$inst getName] has no clock"
  }
  set box [$inst getBBox]
  puts $handle [format "%s %.3f %.3f %s" [string map {" " ""} [$inst getName]] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [$clock getName]]
}
close $handle

set anchors {}
if {[info exists ::env(SPARE_ANCHORS)]} {
  foreach pattern $::env(SPARE_ANCHORS) {
    lappend anchors --anchor $pattern
  }
}
if {[info exists ::env(SPARE_SWAP)] && $::env(SPARE_SWAP)} {
  lappend anchors --swap
}
puts [exec python3 $::env(PROJECT_ROOT)/flow/hooks/spare_sites.py --registers $::env(REPORTS_DIR)/spare_registers.txt \
  --reach $::env(SPARE_REACH) --max-sites $::env(SPARE_MAX_CLUSTERS) --limit $::env(SPARE_REACH_LIMIT) {*}$anchors \
  --out $::env(REPORTS_DIR)/spare_sites.txt]
set centres {}
set handle [open $::env(REPORTS_DIR)/spare_sites.txt]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line x y clock served far module
  set net [$block findNet $clock]
  if {$net eq "NULL"} {
    error "spares: no clock net $clock"
  }
  if {![llength [$net getBTerms]]} {
    set net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
  }
  lappend centres [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $net $served $far $module]
}
close $handle

# Cells of each cluster, in rows of about 16 um around the site
set row_height [expr {round(3.78 * $dbu)}]
set report {}
set created 0
set cluster 0
foreach centre $centres {
  set prefix [format "spare_%02d" $cluster]
  lassign $centre centre_x centre_y clock served far module
  set held {}
  set offset_x 0
  set row 0
  proc ::spare_place {inst centre_x centre_y offset_x row} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setLocation [expr {int($centre_x - 8 * $dbu + $offset_x)}] [expr {int($centre_y + ($row - 1) * round(3.78 * $dbu))}]
    $inst setPlacementStatus PLACED
  }
  set gate_inputs {}
  foreach {kind cell} $::spare_cells {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "spares: no cell $cell"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    ::spare_place $inst $centre_x $centre_y $offset_x $row
    set offset_x [expr {$offset_x + [$master getWidth]}]
    if {$offset_x > 16 * $dbu} {
      set offset_x 0
      incr row
    }
    if {$kind eq "flop"} {
      [$inst findITerm CLK] connect $clock
      set flop $inst
    } else {
      lappend held $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend gate_inputs $iterm
        }
      }
    }
    incr created
  }

  # Tie nets: the reset and the first gate inputs high, the rest low
  set high_pins [concat [list [$flop findITerm RESET_B]] [lrange $gate_inputs 0 [expr {$tie_fanout - 2}]]]
  set low_pins [concat [lrange $gate_inputs [expr {$tie_fanout - 1}] end] \
    [list [$flop findITerm D] [$flop findITerm SCD] [$flop findITerm SCE]]]
  foreach {level pins cell port} [list hi $high_pins sg13g2_tiehi L_HI lo $low_pins sg13g2_tielo L_LO] {
    set master [$db findMaster $cell]
    for {set first 0; set number 1} {$first < [llength $pins]} {incr first $tie_fanout; incr number} {
      set tie [odb::dbInst_create $block $master ${prefix}_tie_${level}_$number]
      ::spare_place $tie $centre_x $centre_y $offset_x $row
      set offset_x [expr {$offset_x + [$master getWidth]}]
      set net [odb::dbNet_create $block ${prefix}_${level}_$number]
      [$tie findITerm $port] connect $net
      foreach pin [lrange $pins $first [expr {$first + $tie_fanout - 1}]] {
        $pin connect $net
      }
      lappend held $tie
      $net setDoNotTouch 1
      incr created
    }
  }

  # Gates and ties stay as they are through repair. The flop is left free,
  # since the tree builder stops on a clock pin of a dont_touch cell.
  foreach inst $held {
    $inst setDoNotTouch 1
  }

  lappend report [format "%-9s %9.2f %9.2f %-10s %7d %9.1f  %s" $prefix [expr {$centre_x / double($dbu)}] \
    [expr {$centre_y / double($dbu)}] [$clock getName] $served $far $module]
  incr cluster
}

# Supplies of the new cells
global_connect

set summary "spares: [llength $centres] clusters, $created cells"
puts $summary
set handle [open $::env(REPORTS_DIR)/spares.rpt w]
puts $handle $summary
puts $handle [format "%-9s %9s %9s %-10s %7s %9s  %s" cluster x_um y_um clock served far_um module]
puts $handle [join $report \n]
close $handle

# Top-level pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

proc ::ports_in_order {patterns} {
  set ordered {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports $pattern] {
      set name [get_name $port]
      set index 0
      regexp {\[(\d+)\]$} $name -> index
      lappend bits [list $index $name]
    }
    if {![llength $bits]} {
      error "no port matches $pattern"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ordered [lindex $bit 1]
    }
  }
  return $ordered
}

# Look input
# On the notch's east-facing edge, from 20 um above the inner corner, so the
# clock and the look stream enter right beside the detector. The pins are on
# Metal3, four tracks apart. The router counts the notch as an obstruction,
# so each pin ends one Metal3 spacing short of the notch's edge.
set spacing [expr {[[[[ord::get_db] getTech] findLayer Metal3] getSpacing] / double($dbu)}]
set x [expr {$width / 2.0 - $spacing - 0.5}]
set y [expr {$height / 2.0 + 20.16}]
foreach name [::ports_in_order {clk rst_n lk_valid lk_ready lk_side* lk_data*}] {
  place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {1.0 0.2}
  set y [expr {$y + 4 * 0.42}]
}

# Results and register port
# On the south edge of the logic strip, between the partitions and the bank
# block, on Metal2, as far apart as that width allows but at least two tracks.
set south_ports [::ports_in_order {res_valid res_ready res_data* rp_clk rp_rst_n rp_req rp_we rp_ack rp_addr* rp_wdata* rp_rdata*}]
set part_east 0
set bank_west [$die xMax]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "mda_corr"} {
    set part_east [expr {max($part_east, [[$inst getBBox] xMax])}]
  } elseif {[string match RM_IHPSG13_2P_* $master]} {
    set bank_west [expr {min($bank_west, [[$inst getBBox] xMin])}]
  }
}
set xl [expr {$part_east / double($dbu) + 5.0}]
set xh [expr {$bank_west / double($dbu) - 5.0}]
set pitch [expr {0.48 * floor(($xh - $xl) / [llength $south_ports] / 0.48)}]
if {$pitch < 0.96} {
  error "[llength $south_ports] south pins do not fit in [expr {$xh - $xl}] um"
}
set pitch [expr {min($pitch, 4 * 0.48)}]
set x [expr {0.48 * ceil(($xl + $xh - $pitch * ([llength $south_ports] - 1)) / 2.0 / 0.48)}]
foreach name $south_ports {
  place_pin -pin_name $name -layer Metal2 -location [list $x 0.5] -pin_size {0.2 1.0}
  set x [expr {$x + $pitch}]
}

# Test ports
# On the south edge under partition 2's east end, on Metal2, four tracks apart.
set test_ports [::ports_in_order {scan_mode scan_en scan_in* scan_out*}]
set part2 [[$block findInst u_corr2] getBBox]
set x [expr {0.48 * floor(([$part2 xMax] / double($dbu) - 40.0) / 0.48)}]
foreach name $test_ports {
  place_pin -pin_name $name -layer Metal2 -location [list $x 0.5] -pin_size {0.2 1.0}
  set x [expr {$x - 4 * 0.48}]
}

# Every port has a place
set placed [concat [::ports_in_order {clk rst_n lk_*}] $south_ports $test_ports]
foreach port [get_ports *] {
  if {[lsearch -exact $placed [get_name $port]] < 0} {
    error "port [get_name $port] has no place on the outline"
  }
}

# Partition pins

# Every signal pin sits in one group at the south-east corner. The two read
# streams come up the east edge from the bank column, a first and b above it.
# Peak, control, clock, reset and scan pins run west along the south edge from
# the corner. Mirrored copies see the same order from their south-west corner.

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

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

# East edge, Metal3, four tracks apart, from 20 um above the corner
set east_pitch [expr {4 * 0.42}]
set stream_gap 8.4
set y [expr {[$die yMin] / double($dbu) + 20.16}]
set x [expr {[$die xMax] / double($dbu)}]
foreach stream {a b} {
  foreach name [::ports_in_order [list rd_${stream}_data* rd_${stream}_valid rd_${stream}_req rd_${stream}_addr*]] {
    place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {1.0 0.2} -force_to_die_boundary
    set y [expr {$y + $east_pitch}]
  }
  set y [expr {$y + $stream_gap}]
}

# South edge, Metal2, four tracks apart, from 20 um west of the corner
set south_pitch [expr {4 * 0.48}]
set x [expr {[$die xMax] / double($dbu) - 20.16}]
set y [expr {[$die yMin] / double($dbu)}]
set south_order {pk_valid pk_ready pk_data* pt_done pt_start pt_cfg* rst_n clk scan_mode scan_en scan_in* scan_out*}
foreach name [::ports_in_order $south_order] {
  place_pin -pin_name $name -layer Metal2 -location [list $x $y] -pin_size {0.2 1.0} -force_to_die_boundary
  set x [expr {$x - $south_pitch}]
}

# Every port must have been placed above
foreach port [get_ports *] {
  set bpins [[$block findBTerm [get_name $port]] getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    error "port [get_name $port] has no place in the pin group"
  }
}

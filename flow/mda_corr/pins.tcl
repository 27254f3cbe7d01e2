# Partition pins

# Every signal pin lies on the east edge, centred on it: the read streams,
# a first and b above it, then the peak, control, clock, reset and scan pins.
# All four copies stand unmirrored in one column, so each sees the same order.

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

# Groups from south to north
set groups {}
foreach stream {a b} {
  lappend groups [::ports_in_order [list rd_${stream}_data* rd_${stream}_valid rd_${stream}_req rd_${stream}_addr*]]
}
lappend groups [::ports_in_order {pk_valid pk_ready pk_data* pt_done pt_start pt_cfg* rst_n clk scan_mode scan_en scan_in* scan_out*}]

# East edge, Metal3, four tracks apart, 8.4 um between groups
set track 0.42
set pitch [expr {4 * $track}]
set group_gap 8.4
set count 0
foreach group $groups {
  incr count [llength $group]
}
set span [expr {($count - 1) * $pitch + ([llength $groups] - 1) * $group_gap}]
set height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
set y [expr {$track * round(([$die yMin] / double($dbu) + ($height - $span) / 2.0) / $track)}]
set x [expr {[$die xMax] / double($dbu)}]
foreach group $groups {
  foreach name $group {
    place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {1.0 0.2} -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
  set y [expr {$y + $group_gap}]
}

# Every port must have been placed above
foreach port [get_ports *] {
  set bpins [[$block findBTerm [get_name $port]] getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    error "port [get_name $port] has no place on the east edge"
  }
}

# Reset removal in shift

# In shift the reset synchronizers are bypassed, so each reset port reaches
# its synchronizer's flops directly and removal is checked there against the
# tree's arrival. The functional SDC holds these paths false for hold, and the
# repair never sees them. Delay cells go in front of the late pins until each
# check passes with RESET_REMOVAL_MARGIN to spare, with the same input delay
# of zero at the mean clock arrival that the shift SDC gives. Only the
# synchronizers' own flops are mended: the rest of each reset tree lies
# behind the bypass and is far later.
set reset_ports [get_ports $::env(RESET_PORTS)]
set synchronizers $::env(RESET_SYNCHRONIZERS)
set removal_margin $::env(RESET_REMOVAL_MARGIN)
set delay_cell sg13g2_dlygate4sd3_1

proc ::synchronizer_pins_short_of {ports margin synchronizers} {
  set found {}
  foreach path [find_timing_paths -path_delay min -from $ports -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    set owner [get_full_name [get_cells -of_objects $pin]]
    foreach name $synchronizers {
      if {[string match "$name.*" $owner]} {
        lappend found $pin
      }
    }
  }
  return $found
}

unset_path_exceptions -hold -from $reset_ports
estimate_parasitics -placement

set added 0
for {set round 0} {$round < 4} {incr round} {
  set late_by_net [dict create]
  foreach pin [::synchronizer_pins_short_of $reset_ports $removal_margin $synchronizers] {
    dict lappend late_by_net [get_full_name [get_nets -of_objects $pin]] $pin
  }
  if {![dict size $late_by_net]} {
    break
  }
  dict for {net pins} $late_by_net {
    insert_buffer -buffer_cell $delay_cell -load_pins $pins -buffer_name reset_delay -net_name reset_delay
    incr added
  }
  estimate_parasitics -placement
}
set left [llength [::synchronizer_pins_short_of $reset_ports $removal_margin $synchronizers]]
set_false_path -hold -from $reset_ports
if {$left} {
  error "$left reset pins still lack the removal margin of $removal_margin ns"
}
puts "reset removal: $added delay cells, every reset pin with $removal_margin ns to spare"
detailed_placement
check_placement -verbose

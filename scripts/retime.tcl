# Every path end under a slack bound, at one corner and in one mode
# (RETIME_DB, RETIME_SPEF, RETIME_LIBS, RETIME_SDC, RETIME_CHECK max|min,
# RETIME_SLACK, RETIME_OUT)

foreach lib $::env(RETIME_LIBS) {
  read_liberty $lib
}
read_db $::env(RETIME_DB)
read_spef $::env(RETIME_SPEF)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(RETIME_SDC)
set_propagated_clock [all_clocks]

set check $::env(RETIME_CHECK)
set bound $::env(RETIME_SLACK)
set ends [find_timing_paths -path_delay $check -group_path_count 10000000 -endpoint_path_count 1 \
  -slack_max $bound -sort_by_slack]

# One line a path end: slack, start pin, end pin, start and end clocks
set out [open $::env(RETIME_OUT) w]
puts $out "# slack start end start_clock end_clock"
foreach path $ends {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock none
  set end_clock none
  foreach {property name} {startpoint_clock start_clock endpoint_clock end_clock} {
    set clock [get_property $path $property]
    if {$clock ne ""} {
      set $name [get_property $clock name]
    }
  }
  puts $out [format "%.3f %s %s %s %s" [get_property $path slack] [get_full_name $start] [get_full_name $end] \
    $start_clock $end_clock]
}
close $out
puts "retime: [llength $ends] path ends under $bound ns ($check)"
report_worst_slack -$check -digits 3
report_checks -path_delay $check -format full_clock_expanded -fields {slew cap fanout} -digits 3

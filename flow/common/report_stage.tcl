# Timing of a stage behind the clock tree, at both corners

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_propagated_clock [all_clocks]
switch $::env(LAYOUT_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    estimate_parasitics -global_routing
  }
  default {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(LAYOUT_PARASITICS)
    }
  }
}

foreach corner {slow fast} {
  puts "setup worst slack, $corner: [format %.3f [worst_slack -max -corner $corner]] ns"
  puts "setup TNS, $corner: [format %.3f [total_negative_slack -max -corner $corner]] ns"
  puts "hold worst slack, $corner: [format %.3f [worst_slack -min -corner $corner]] ns"
  puts "hold TNS, $corner: [format %.3f [total_negative_slack -min -corner $corner]] ns"
}

# Hold into each SRAM, by pin group
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
foreach corner {slow fast} {
  foreach group {A_ADDR A_DIN A_MEN A_WEN A_REN} {
    set pins [get_pins [lmap sram $srams { string cat $sram / $group * }]]
    with_output_to_variable text { report_checks -corner $corner -path_delay min -to $pins -group_path_count 1 }
    regexp {(-?[0-9.]+)\s+slack} $text -> worst
    puts [format "SRAM hold, %s, %s: %.3f ns" $corner $group $worst]
  }
}
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -corner slow -path_delay max -group_path_count 2 -fields {fanout}
report_checks -corner fast -path_delay min -group_path_count 10 -format end
report_checks -corner slow -path_delay min -group_path_count 10 -format end
report_checks -corner slow -path_delay min -to [get_pins [lmap sram $srams { string cat $sram /A_ADDR* }]] -group_path_count 1
report_clock_skew

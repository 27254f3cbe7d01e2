# Timing of a placed stage at both corners, from placement parasitics

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(LAYOUT_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

puts "setup worst slack, slow: [format %.3f [worst_slack -max -corner slow]] ns"
puts "setup TNS, slow: [format %.3f [total_negative_slack -max -corner slow]] ns"
puts "hold worst slack, fast: [format %.3f [worst_slack -min -corner fast]] ns"
puts "hold worst slack, slow: [format %.3f [worst_slack -min -corner slow]] ns"
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -corner slow -path_delay max -group_path_count 3 -fields {fanout}
report_checks -corner fast -path_delay min -group_path_count 5 -format end

# Placement estimate of the top's parasitics, written as SPEF for the flat run

foreach lef $::env(ESTIMATE_LEFS) {
  read_lef $lef
}
foreach lib $::env(ESTIMATE_LIBS) {
  read_liberty $lib
}
read_def $::env(ESTIMATE_DEF)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)

# LEF abstract or one corner's timing model of a hardened level

# One corner a session, since with several loaded every model gets the slow
# corner's delays.
if {[info exists ::env(VIEW_LIBS)]} {
  foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(LAYOUT_DB)

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

if {[info exists ::env(VIEW_LIB)]} {
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  if {[info exists ::env(VIEW_SPEF)]} {
    read_spef $::env(VIEW_SPEF)
  } else {
    estimate_parasitics -placement
  }
  set_propagated_clock [all_clocks]
  # The model carries the tree's own latency, never the source's
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_LIB)
}

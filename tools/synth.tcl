# Synthesis of one level with gatesyn, driven by the variables of tools.mk

set_thread_count $::env(SYNTH_THREADS)

# Libraries, cells first since the first sets the units, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
# Without the technology LEF the wires come from the library's wire load
# model, which more than doubles a large IHP block.
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_CELL_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# Sources
set list [open $::env(SYNTH_FILE_LIST)]
set files [split [string trim [read $list]] "\n"]
close $list
set options {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $module
  }
}
read_rtl -top $::env(SYNTH_TOP) {*}$options {*}$files

# Registers stay as written, constant and equal ones too, so that sign-off
# can pair them with the RTL.
set_reset_inputs $::env(SYNTH_RESET)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
link_design $::env(SYNTH_TOP)

# Registers that a later ECO reads are unread until then, and only
# dont_touch holds them.
foreach pattern $::env(SYNTH_KEEP_REGISTERS) {
  set cells [get_cells $pattern]
  if {![llength $cells]} {
    error "no register matches $pattern"
  }
  set_dont_touch $cells
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
synthesize -stages $::env(SYNTH_OUT)/stages

write_netlist $::env(SYNTH_OUT)/synth.v
write_register_record $::env(SYNTH_OUT)/registers.tsv
report_cell_usage > $::env(SYNTH_OUT)/cells.rpt
report_design_area > $::env(SYNTH_OUT)/area.rpt
report_results > $::env(SYNTH_OUT)/results.rpt
report_checks -path_count 20 > $::env(SYNTH_OUT)/paths.rpt

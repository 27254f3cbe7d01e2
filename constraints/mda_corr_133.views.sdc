# mda_corr_133, functional mode, for the partition's own timing views

# Core clock
create_clock -name clk -period 7.5 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Test mode
# scan_mode is held low in functional operation, so the clock gates follow
# their enables.
set_case_analysis 0 [get_ports scan_mode]

# Port loads
# The ports get no driving cell here, because the timing model would count
# the driver of clk into every arc, and the top times its own drivers.
set_load 0.010 [all_outputs]

# Port budgets
# Every port counts from the mean clock arrival. The budgets started from the
# 117.6 MHz grade's and were revised once from flat timing of the grade's two
# routed levels (runs/grade_133.rst): the latest arrival over the four copies
# at the slow corner plus 0.25 ns, and the earliest at the fast corner less
# 0.1 ns. The ports that meet a register at the pin then took half the
# period, because the top's paths to them have ns to spare and moved by up
# to 0.8 ns from one build of the top to the next, which a budget that
# hugs one build's arrival cannot follow. rst_n and the scan ports keep
# the measured figures, since they cross the die and are tight inside.
# pk_ready enables the pk output register directly. rst_n is checked for
# recovery and removal.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
foreach {ports late early} {
  {pt_start pt_cfg*}             3.75 0.0
  {rd_a_valid rd_a_data*}        3.75 0.0
  {rd_b_valid rd_b_data*}        3.75 0.0
  {pk_ready}                     3.75 0.05
  {rst_n}                        4.3 0.2
  {scan_mode scan_en scan_in*}   5.0 0.0
} {
  set_input_delay {*}$outside -max $late [get_ports $ports]
  set_input_delay {*}$outside -min $early [get_ports $ports]
}
foreach {ports late early} {
  {pt_done}                      3.75 0.0
  {rd_a_req rd_a_addr*}          3.75 0.0
  {rd_b_req rd_b_addr*}          3.75 0.0
  {pk_valid pk_data*}            3.75 0.0
  {scan_out*}                    3.5 0.0
} {
  set_output_delay {*}$outside -max $late [get_ports $ports]
  set_output_delay {*}$outside -min $early [get_ports $ports]
}

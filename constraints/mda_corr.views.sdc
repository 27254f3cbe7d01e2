# mda_corr, functional mode, for the partition's own timing views

# Core clock
create_clock -name clk -period 8.503 [get_ports clk]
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
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.4 * 8.503}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# mda_corr, functional mode

# Core clock
create_clock -name clk -period 8.503 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Test mode
# scan_mode is held low in functional operation, so the clock gates follow
# their enables. scan_en stays free, so that the flow times the shift paths
# and repairs their hold.
set_case_analysis 0 [get_ports scan_mode]

# Port loads and drivers
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Port budgets
# Every port counts from the mean clock arrival and gets 40% of the period,
# rst_n and the scan ports included. pk_ready enables the pk output register
# directly and has the same budget. rst_n is checked for recovery and removal.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.4 * 8.503}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

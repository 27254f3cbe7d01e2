# mda_corr_133, scan shift mode

# Shift clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Test mode
# Shift holds scan_mode and scan_en high, which forces the clock gates on and
# selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Port loads and drivers
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Port budgets
# A quarter of the period on the functional ports. The top's scan and reset
# nets cross the die and arrive after 11 to 14 ns, which moved by 0.4 ns
# between builds of the top, so the scan ports and rst_n take half the
# period. The partition keeps over 15 ns inside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.25 * 40.0}]
set scan_inputs [get_ports {scan_mode scan_en scan_in*}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -max 20.0 [get_ports rst_n]
set_input_delay {*}$outside -max 20.0 $scan_inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -max 20.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [all_outputs]

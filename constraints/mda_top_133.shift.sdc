# mda_top_133, scan shift mode

# Shift clocks
# Both clock ports run at the tester's 40 ns in shift.
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
create_clock -name rp_clk -period 40.0 [get_ports rp_clk]
set_clock_uncertainty -setup 0.25 [get_clocks rp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rp_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Test mode
# Shift holds scan_mode and scan_en high, which forces the clock gates on,
# bypasses the reset synchronizers and selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Port loads and drivers
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Port budgets
# A quarter of the shift period on every port. The register port, its reset
# and chain 8 count from rp_clk, all others from clk. With the synchronizers
# bypassed, both resets are checked for recovery and removal.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set rp_outside [at_mean_arrival rp_clk]
set budget [expr {0.25 * 40.0}]
set rp_inputs [get_ports {rp_rst_n rp_req rp_we rp_addr[*] rp_wdata[*] scan_in[8]}]
set rp_outputs [get_ports {rp_ack rp_rdata[*] scan_out[8]}]
set rp_names [lmap port [concat $rp_inputs $rp_outputs] {get_name $port}]
set clk_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni $rp_names} {
    lappend clk_inputs $port
  }
}
set clk_outputs {}
foreach port [all_outputs] {
  if {[get_name $port] ni $rp_names} {
    lappend clk_outputs $port
  }
}
set_input_delay {*}$outside -max $budget $clk_inputs
set_input_delay {*}$outside -min 0.0 $clk_inputs
set_output_delay {*}$outside -max $budget $clk_outputs
set_output_delay {*}$outside -min 0.0 $clk_outputs
set_input_delay {*}$rp_outside -max $budget $rp_inputs
set_input_delay {*}$rp_outside -min 0.0 $rp_inputs
set_output_delay {*}$rp_outside -max $budget $rp_outputs
set_output_delay {*}$rp_outside -min 0.0 $rp_outputs

# Register port crossing
# The tester runs both clocks in shift, and no chain crosses between them,
# since chain 8 alone shifts on rp_clk. What crosses is the functional level
# handshake into its two-stage synchronizers and the data held beside it, so
# these paths keep the bound that they have in functional mode.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks rp_clk] -to [get_clocks clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rp_clk]
# Hold between the two trees is meaningless for the same synchronized levels
# and held data, as in functional mode.
set_false_path -hold -from [get_clocks rp_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rp_clk]

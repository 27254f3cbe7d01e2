# mda_top_133, functional mode, for the top's own timing views

# Core clock
create_clock -name clk -period 7.5 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Register port clock
create_clock -name rp_clk -period 20.0 [get_ports rp_clk]
set_clock_uncertainty -setup 0.25 [get_clocks rp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rp_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Test mode
# scan_mode is held low in functional operation, so the clock gates follow
# their enables and the resets come from their synchronizers.
set_case_analysis 0 [get_ports scan_mode]

# Port loads
# The ports get no driving cell here, because the timing model would count
# the driver of each clock port into every arc, and the chip times its own
# drivers.
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set rp_outside [at_mean_arrival rp_clk]

# Look stream
set look_inputs [get_ports {lk_data[*] lk_side[*] lk_valid}]
set_input_delay {*}$outside -max 3.4 $look_inputs
set_input_delay {*}$outside -min 0.0 $look_inputs
set_output_delay {*}$outside -max 3.4 [get_ports lk_ready]
set_output_delay {*}$outside -min 0.0 [get_ports lk_ready]

# Result stream
# res_ready is not registered at its pin. It enables the res_ output register
# directly, inside the same budget.
set result_outputs [get_ports {res_data[*] res_valid}]
set_input_delay {*}$outside -max 4.25 [get_ports res_ready]
set_input_delay {*}$outside -min 0.0 [get_ports res_ready]
set_output_delay {*}$outside -max 4.25 $result_outputs
set_output_delay {*}$outside -min 0.0 $result_outputs

# Register port
set rp_inputs [get_ports {rp_req rp_we rp_addr[*] rp_wdata[*]}]
set rp_outputs [get_ports {rp_ack rp_rdata[*]}]
set_input_delay {*}$rp_outside -max 9.0 $rp_inputs
set_input_delay {*}$rp_outside -min 0.0 $rp_inputs
set_output_delay {*}$rp_outside -max 9.0 $rp_outputs
set_output_delay {*}$rp_outside -min 0.0 $rp_outputs

# Test ports
# Chain 8 shifts on rp_clk and the others on clk, each with a quarter of its
# clock's functional period, as in the functional SDC.
set rp_scan_input [get_ports {scan_in[8]}]
set rp_scan_output [get_ports {scan_out[8]}]
set clk_scan_inputs [get_ports scan_en]
set clk_scan_outputs {}
foreach index {0 1 2 3 4 5 6 7 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24} {
  lappend clk_scan_inputs [get_ports "scan_in\[$index\]"]
  lappend clk_scan_outputs [get_ports "scan_out\[$index\]"]
}
set_input_delay {*}$outside -max [expr {0.25 * 7.5}] $clk_scan_inputs
set_input_delay {*}$outside -min 0.0 $clk_scan_inputs
set_output_delay {*}$outside -max [expr {0.25 * 7.5}] $clk_scan_outputs
set_output_delay {*}$outside -min 0.0 $clk_scan_outputs
set_input_delay {*}$rp_outside -max 5.0 $rp_scan_input
set_input_delay {*}$rp_outside -min 0.0 $rp_scan_input
set_output_delay {*}$rp_outside -max 5.0 $rp_scan_output
set_output_delay {*}$rp_outside -min 0.0 $rp_scan_output

# Resets
set_input_delay {*}$outside 0.0 [get_ports rst_n]
set_input_delay {*}$rp_outside 0.0 [get_ports rp_rst_n]
# rst_n and rp_rst_n are asynchronous. Each clears its two-stage synchronizer
# at once and is released through it, so the bound only keeps the raw reset
# wire from growing without limit.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_n rp_rst_n}]
# Hold is meaningless for an input that no clock launches.
set_false_path -hold -from [get_ports {rst_n rp_rst_n}]

# Register port crossing
# The level handshake crosses through two-stage synchronizers and the held
# data is captured only once the synchronized level shows it stable. These
# paths stay inside the block, and the bound keeps them out of the model's
# port arcs as it does in the functional SDC.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks rp_clk] -to [get_clocks clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rp_clk]
# The synchronized levels make hold between the two clocks meaningless.
set_false_path -hold -from [get_clocks rp_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rp_clk]

set clk_period 10000
set ring_period 10000
source [file join [file dirname [info script]] emory_amc_common.sdc]

# test ports
# scan_mode and scan_en are 1 throughout scan shift
set_case_analysis 1 [get_ports {scan_mode scan_en}]

# port budgets count from the registers' mean clock arrival. After the clock tree, set clock_tree_built to 1 and
# read this file again, so that they follow the tree.
source /opt/signoff/sdc.tcl
set main_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

# ports of the main domain
set main_inputs [concat $request_inputs $return_inputs $main_scan_inputs]
set main_outputs [concat $request_outputs $return_outputs $main_scan_outputs]
set_input_delay {*}$main_arrival -max [expr {0.4 * $clk_period}] $main_inputs
set_input_delay {*}$main_arrival -min 0 $main_inputs
set_output_delay {*}$main_arrival -max [expr {0.4 * $clk_period}] $main_outputs
set_output_delay {*}$main_arrival -min 0 $main_outputs

# ports of the ring domain
set_input_delay {*}$ring_arrival -max [expr {0.4 * $ring_period}] $ring_inputs
set_input_delay {*}$ring_arrival -min 0 $ring_inputs
set_input_delay {*}$ring_arrival -max [expr {0.4 * $ring_period}] -add_delay $ring_scan_inputs
set_input_delay {*}$ring_arrival -min 0 -add_delay $ring_scan_inputs
set_output_delay {*}$ring_arrival -max [expr {0.4 * $ring_period}] [concat $ring_outputs $ring_scan_outputs]
set_output_delay {*}$ring_arrival -min 0 [concat $ring_outputs $ring_scan_outputs]

# resets
# the resets are asynchronous inputs, bounded with the crossings. Their delays count from the clock edge, not
# from the mean arrival, because -ignore_clock_latency would keep the reference pin's latency in the bound.
set_input_delay -clock clk -max [expr {0.4 * $clk_period}] [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock ring_clk -max [expr {0.4 * $ring_period}] [get_ports ring_rst_n]
set_input_delay -clock ring_clk -min 0 [get_ports ring_rst_n]

source [file join [file dirname [info script]] emory_amc_crossings.sdc]

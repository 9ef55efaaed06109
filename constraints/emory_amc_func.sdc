set clk_period 1000
set ring_period 5000
source [file join [file dirname [info script]] emory_amc_common.sdc]

# test ports
if {![info exists scan_pins_free]} {
    # scan_mode and scan_en are 0 in functional operation
    set_case_analysis 0 [get_ports {scan_mode scan_en}]
}

# port budgets count from the registers' mean clock arrival. After the clock tree, set clock_tree_built to 1 and
# read this file again, so that they follow the tree.
source /opt/signoff/sdc.tcl
set main_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

# request links
set_input_delay {*}$main_arrival -max 500 $request_inputs
set_input_delay {*}$main_arrival -min 0 $request_inputs
set_output_delay {*}$main_arrival -max 500 $request_outputs
set_output_delay {*}$main_arrival -min 0 $request_outputs

# return links
set_input_delay {*}$main_arrival -max 450 $return_inputs
set_input_delay {*}$main_arrival -min 0 $return_inputs
set_output_delay {*}$main_arrival -max 450 $return_outputs
set_output_delay {*}$main_arrival -min 0 $return_outputs

# register ring
set_input_delay {*}$ring_arrival -max [expr {0.4 * $ring_period}] $ring_inputs
set_input_delay {*}$ring_arrival -min 0 $ring_inputs
set_output_delay {*}$ring_arrival -max [expr {0.4 * $ring_period}] $ring_outputs
set_output_delay {*}$ring_arrival -min 0 $ring_outputs

# scan ports of the main domain
set_input_delay {*}$main_arrival -max [expr {0.5 * $clk_period}] $main_scan_inputs
set_input_delay {*}$main_arrival -min 0 $main_scan_inputs
set_output_delay {*}$main_arrival -max [expr {0.5 * $clk_period}] $main_scan_outputs
set_output_delay {*}$main_arrival -min 0 $main_scan_outputs

# scan ports of the ring domain
set_input_delay {*}$ring_arrival -max [expr {0.5 * $ring_period}] -add_delay $ring_scan_inputs
set_input_delay {*}$ring_arrival -min 0 -add_delay $ring_scan_inputs
set_output_delay {*}$ring_arrival -max [expr {0.5 * $ring_period}] $ring_scan_outputs
set_output_delay {*}$ring_arrival -min 0 $ring_scan_outputs

# resets
# the resets are asynchronous inputs, bounded with the crossings. Their delays count from the clock edge, not
# from the mean arrival, because -ignore_clock_latency would keep the reference pin's latency in the bound.
set_input_delay -clock clk -max [expr {0.5 * $clk_period}] [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock ring_clk -max [expr {0.5 * $ring_period}] [get_ports ring_rst_n]
set_input_delay -clock ring_clk -min 0 [get_ports ring_rst_n]

source [file join [file dirname [info script]] emory_amc_crossings.sdc]

set clk_period 1000
source [file join [file dirname [info script]] amc_slice_common.sdc]

# test ports
if {![info exists scan_pins_free]} {
    # scan_en is 0 in functional operation
    set_case_analysis 0 [get_ports scan_en]
}

# port budgets count from the registers' mean clock arrival. After the clock tree, set clock_tree_built to 1 and
# read this file again, so that they follow the tree.
source /opt/signoff/sdc.tcl
set main_arrival [at_mean_arrival clk]

# request link
set_input_delay {*}$main_arrival -max 650 $request_inputs
set_input_delay {*}$main_arrival -min 0 $request_inputs
set_output_delay {*}$main_arrival -max 650 $request_outputs
set_output_delay {*}$main_arrival -min 0 $request_outputs

# return link
set_input_delay {*}$main_arrival -max 650 $return_inputs
set_input_delay {*}$main_arrival -min 0 $return_inputs
set_output_delay {*}$main_arrival -max 650 $return_outputs
set_output_delay {*}$main_arrival -min 0 $return_outputs

# scan ports
set_input_delay {*}$main_arrival -max 750 $scan_inputs
set_input_delay {*}$main_arrival -min 0 $scan_inputs
set_output_delay {*}$main_arrival -max 800 $scan_outputs
set_output_delay {*}$main_arrival -min 0 $scan_outputs

source [file join [file dirname [info script]] amc_slice_spine.sdc]

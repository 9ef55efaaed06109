set clk_period 10000
source [file join [file dirname [info script]] amc_slice_common.sdc]

# test ports
# scan_en is 1 throughout scan shift
set_case_analysis 1 [get_ports scan_en]

# port budgets count from the registers' mean clock arrival. After the clock tree, set clock_tree_built to 1 and
# read this file again, so that they follow the tree.
source /opt/signoff/sdc.tcl
set main_arrival [at_mean_arrival clk]

# links
set link_inputs [concat $request_inputs $return_inputs]
set link_outputs [concat $request_outputs $return_outputs]
set_input_delay {*}$main_arrival -max 4200 $link_inputs
set_input_delay {*}$main_arrival -min 0 $link_inputs
set_output_delay {*}$main_arrival -max 4200 $link_outputs
set_output_delay {*}$main_arrival -min 0 $link_outputs

# scan ports
set_input_delay {*}$main_arrival -max 4250 $scan_inputs
set_input_delay {*}$main_arrival -min 0 $scan_inputs
set_output_delay {*}$main_arrival -max 4300 $scan_outputs
set_output_delay {*}$main_arrival -min 0 $scan_outputs

source [file join [file dirname [info script]] amc_slice_spine.sdc]

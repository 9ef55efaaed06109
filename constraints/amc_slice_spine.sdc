# the spine pins face registers of the top, so their budgets are the top's wiring, logic and skew, the same in
# every mode.

# arbiter requests and grants
set_output_delay {*}$main_arrival -max 350 [get_ports {bst_want bst_want_write}]
set_output_delay {*}$main_arrival -min 0 [get_ports {bst_want bst_want_write}]
set_input_delay {*}$main_arrival -max 350 [get_ports bst_grant]
set_input_delay {*}$main_arrival -min 0 [get_ports bst_grant]

# bursts to the pair stage
set_output_delay {*}$main_arrival -max 200 [get_ports {bst_valid bst_write bst_addr bst_data bst_mask}]
set_output_delay {*}$main_arrival -min 0 [get_ports {bst_valid bst_write bst_addr bst_data bst_mask}]

# return bus and credits
set_input_delay {*}$main_arrival -max 300 [get_ports {ret_valid ret_data}]
set_input_delay {*}$main_arrival -min 0 [get_ports {ret_valid ret_data}]
set_output_delay {*}$main_arrival -max 350 [get_ports ret_credit]
set_output_delay {*}$main_arrival -min 0 [get_ports ret_credit]

# event counters
set_output_delay {*}$main_arrival -max 350 [get_ports {evt_request evt_beat}]
set_output_delay {*}$main_arrival -min 0 [get_ports {evt_request evt_beat}]

# reset
set_input_delay {*}$main_arrival -max 250 [get_ports rst_n]
set_input_delay {*}$main_arrival -min 0 [get_ports rst_n]

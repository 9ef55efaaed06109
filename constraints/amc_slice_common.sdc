# clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# port groups
set request_inputs [get_ports {req_valid req_write req_mask req_tag req_addr req_wdata req_be}]
set request_outputs [get_ports req_ready]
set return_inputs [get_ports rsp_ready]
set return_outputs [get_ports {rsp_valid rsp_tag rsp_mask rsp_last rsp_data}]
set scan_inputs [get_ports {scan_en scan_in}]
set scan_outputs [get_ports scan_out]

# drivers and loads
# set abstract_views when the abstract is written, or its arcs would carry the drivers' delay
if {![info exists abstract_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 4 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

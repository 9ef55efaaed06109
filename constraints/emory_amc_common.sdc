# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# port groups
set request_inputs [get_ports {req*_valid req*_write req*_mask req*_tag req*_addr req*_wdata req*_be}]
set request_outputs [get_ports req*_ready]
set return_inputs [get_ports rsp*_ready]
set return_outputs [get_ports {rsp*_valid rsp*_tag rsp*_mask rsp*_last rsp*_data}]
set ring_inputs [get_ports {ring_in_valid ring_in_data}]
set ring_outputs [get_ports {ring_out_valid ring_out_data}]
set main_scan_inputs [get_ports {scan_mode scan_en}]
set main_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend main_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend main_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set ring_scan_inputs [get_ports {scan_en scan_in[19]}]
set ring_scan_outputs [get_ports {scan_out[19]}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# the macro's figures come without corners, so one view stands at every corner
# and takes the derate of a typical-only view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */hbm_mc_phy]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */hbm_mc_phy]

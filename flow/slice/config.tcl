set design amc_slice
set build_dir $env(FLOW_BUILD)
set sdc_file $env(FLOW_SDC)
set platform_dir $env(FLOW_HOME)/platforms/asap7
set threads 4

# libraries
set lib_dir $platform_dir/lib/NLDM
proc corner_libraries {lib_dir corner} {
    set files {}
    foreach vt {RVT LVT SLVT} {
        foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            lappend files $lib_dir/asap7sc7p5t_[format $group $vt $corner]
        }
    }

    # the memory has a typical view only, which serves every corner
    lappend files $lib_dir/fakeregfile_64x64.lib
    return $files
}
set lib_files [corner_libraries $lib_dir SS]
set corner_lib_files [dict create SS $lib_files TT [corner_libraries $lib_dir TT] FF [corner_libraries $lib_dir FF]]
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lef_files $platform_dir/lef/fakeregfile_64x64.lef
set dont_use_cells {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DFFL* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# floorplan
set site asap7sc7p5t
set target_utilization 0.48
set height_per_width 0.58
set core_margin 1.08
set memory_master fakeregfile_64x64
set memory_halo 2.0
set memory_channel 20.0
set memory_gap 0.54
set memory_pin_layer M4
set link_band_start 0.30
set pin_layer M5
set pin_edge_margin 2.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 24
set tie_separation 5
set signal_layers M2-M6
set clock_layers M4-M6

# power grid
set rail_width 0.018
set row_pitch 0.54
set strap_width_m5 0.12
# the slice is fed over its M6 straps, so its drop lies in the rails and vias
# between M5 straps; at 5.4 um an estimate put the strong clock buffers near
# 0.8%
set strap_pitch_m5 2.7
set strap_width_m6 0.288
set strap_pitch_m6 5.4
# each memory draws about 7.5 mW in the workload through the M5 straps over
# it, which at 0.12 um gave 0.49% of drop at the memories
set memory_strap_width_m5 0.312
set memory_strap_pitch_m5 1.8

# scan
set scan_chains 4
set scan_flop_pattern {^DFFHQNx(\d)_ASAP7_75t_(\w+)$}
set scan_twin_name {SDFHx\1_ASAP7_75t_\2}
set sync_first_stage {(^|\.)stage1(_n)?(\$|$)}
set scan_buffer BUFx2_ASAP7_75t_R
set scan_strip_height 5.4
set scan_enable_leaf_buffer BUFx4_ASAP7_75t_R
set scan_enable_leaf_fanout 24
set scan_enable_buffer BUFx12f_ASAP7_75t_R
set scan_enable_fanout 8

# placement
set place_seed 1
set place_density 0.62
set max_fanout 24

# clock tree
set clock_wire_layer M5
set port_buffer BUFx2_ASAP7_75t_R
set memory_clock_pins {wclk rclk}
set memory_clock_buffer BUFx8_ASAP7_75t_L
set memory_clock_offset 3.0
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 40
set clock_max_slew 60
set setup_margin 0
set hold_delay_cells {*/HB*xp67_ASAP7_75t_*}
# sign-off read hold 3 ps below the flow's extraction, and flat timing at the
# top reads a few ps worse than the block alone
set hold_margin 8

# routing
# the global routes after the tree fill under 30% of each layer, and the few
# gcells over capacity lie in the pin rows along the edges, so no layer gives
# up capacity
set route_adjustments {}
set route_threads 8
set route_seed 1
# plain fillers of each threshold flavour, which the implant of the cells
# beside them asks for; the decap cells carry M1 shapes that can break spacing
# to wires once the nets are routed
set fill_cells {}
foreach vt {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# views
set view_sdc constraints/amc_slice_func.sdc

set design amc_slice
set build_dir $env(FLOW_BUILD)
set sdc_file $env(FLOW_SDC)
set platform_dir $env(FLOW_HOME)/platforms/asap7
set threads 4

# libraries
set lib_dir $platform_dir/lib/NLDM
set lib_files {}
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        lappend lib_files $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}
lappend lib_files $lib_dir/fakeregfile_64x64.lib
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
set strap_pitch_m5 5.4
set strap_width_m6 0.288
set strap_pitch_m6 5.4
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

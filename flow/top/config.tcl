set design emory_amc
set build_dir $env(FLOW_BUILD)
set sdc_file $env(FLOW_SDC)
set platform_dir $env(FLOW_HOME)/platforms/asap7
set threads 4

# the slice as the top sees it: the routed slice's views once they are
# written, else the abstract of its placed database
set slice_dir [file dirname $build_dir]/amc_slice
set abstract_dir $slice_dir/abstract
if {[file exists $slice_dir/views/views.pass]} {
    set abstract_dir $slice_dir/views
}
if {[info exists env(FLOW_ABSTRACT)] && $env(FLOW_ABSTRACT) ne ""} {
    set abstract_dir $env(FLOW_ABSTRACT)
}
set slice_master amc_slice
set macro_master hbm_mc_phy
set memory_master fakeregfile_64x64

# libraries by corner; the memory has a typical view only, which serves
# every corner, and the placed slice's abstract has a slow view only
set lib_dir $platform_dir/lib/NLDM
proc corner_libraries {lib_dir corner} {
    set files {}
    foreach vt {RVT LVT SLVT} {
        foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            lappend files $lib_dir/asap7sc7p5t_[format $group $vt $corner]
        }
    }
    lappend files $lib_dir/fakeregfile_64x64.lib
    return $files
}
set corner_lib_files [dict create]
foreach corner {SS FF} {
    set name [string tolower $corner]
    set slice_lib $abstract_dir/amc_slice_$name.lib
    if {![file exists $slice_lib]} {
        set slice_lib $abstract_dir/amc_slice_ss.lib
    }
    dict set corner_lib_files $corner [concat [corner_libraries $lib_dir $corner] \
        [list views/hbm_mc_phy_$name.lib $slice_lib]]
}
set lib_files [dict get $corner_lib_files SS]
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lef_files $platform_dir/lef/fakeregfile_64x64.lef views/hbm_mc_phy.lef $abstract_dir/amc_slice.lef
set dont_use_cells {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DFFL* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# outline
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set core_margin 1.08
set aspect 2.0
set notch_width_share 0.4
set notch_height_share 0.5
set channel 12.0
set north_margin 20.0
set corridor 12.0
set usable_tracks_per_um 22.0
set macro_halo 4.0
set macro_grid 0.192
set memory_halo 2.0
set slice_halo 0.54
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 24
set tie_separation 5
# the buffers at the slice pins stay fixed through the repairs and each drives
# or feeds about 100 um of M7 over the other slice of its column; at x4 that
# wire and the strip behind it cost up to 200 ps
set pin_buffer BUFx8_ASAP7_75t_R
set clock_ports {clk ring_clk}
set pin_buffer_rows 4
set port_buffer BUFx4_ASAP7_75t_R
set slew_buffer BUFx8_ASAP7_75t_R
set repeater_rows 10
set signal_layers M2-M7
set clock_layers M6-M7

# pins, on the platform's tracks (offset and pitch)
set track_grid {M4 {0.012 0.048} M5 {0.012 0.048} M7 {0.016 0.064}}
set link_layer M5
set over_slice_layer M7
set notch_layer M4
set side_layer M4
set pin_edge_margin 2.0
# Slice 3's return pins stop short of the notch's west edge, which the router
# takes as an obstruction. It counts the obstruction as wide metal, so an M4
# pin end needs the wide-metal spacing of 0.072 um from it; pins that touched
# it gave 554 shorts and end-of-line faults, and at 0.048 um 277 spacing faults.
set notch_pin_setback 0.072
set over_slice_track_share 0.75

# power grid
set rail_width 0.018
set strap_width_m7 0.544
set strap_spacing_m7 0.072
set strap_pitch_m7 10.8
# Dense M8, which carries no signals: every M6 strap of a slice then lies
# within 1.6 um of an M8 strap of its net. The deck wants 1 um between long
# M8 straps, and 2 um is the widest M9 it allows.
set strap_width_m8 0.6
set strap_pitch_m8 3.2
set strap_width_m9 1.6
set m9_long_spacing 1.0
set slice_column_width_m9 2.0
set macro_supply_strip 10.0
set macro_strap_clearance 2.0

# bump sites on M9, an assumption until the package's bump map is fixed: one
# site every 40 um along each M9 strap of its net, the VDD and VSS columns
# 20 um apart, so each rail has a site per 40 x 40 um
set bump_pitch 40.0
set bump_pad 16.0
# rows 2 um above the half pitch, so that the row over the macro has its
# whole pad on the straps north of the macro's own supply strip
set bump_row_offset 22.0

# scan
set scan_flop_pattern {^DFFHQNx(\d)_ASAP7_75t_(\w+)$}
set scan_twin_name {SDFHx\1_ASAP7_75t_\2}
set sync_first_stage {(^|\.)stage1(_n)?(\$|$)}
set scan_buffer BUFx2_ASAP7_75t_R
set scan_strip_height 5.4
set scan_enable_leaf_buffer BUFx4_ASAP7_75t_R
set scan_enable_leaf_fanout 24
set scan_enable_buffer BUFx12f_ASAP7_75t_R
set scan_enable_fanout 8
set scan_chains {clk {16 17 18} ring_clk {19}}

# placement
# the column registers take the top of the strip under their column, the
# ring node the rest of the strip below the west column
set column_band 30.0
set long_net_layers M6-M7
set place_seed 1
set place_density 0.45
set max_fanout 24
set setup_margin 100

# clock tree
# the macro's clock pin is clocked 30 to 60 ps before the hub registers that
# face it, within the 80 ps window, for hold at its inputs
# The chains' delay buffers are of threshold R, which slows most at the slow
# corner, so the longer the chain, the nearer the fast lead comes to the slow.
set macro_branch_chains {}
foreach delays {{BUFx4_R} {BUFx2_R} {HB1xp67_R} {HB2xp67_R} {HB1xp67_R HB1xp67_R} {HB4xp67_R} {HB2xp67_R HB1xp67_R}
        {HB2xp67_R HB2xp67_R} {HB4xp67_R HB1xp67_R} {HB4xp67_R HB2xp67_R} {HB4xp67_R HB4xp67_R}
        {HB4xp67_R HB4xp67_R HB1xp67_R} {HB4xp67_R HB4xp67_R HB2xp67_R} {HB4xp67_R HB4xp67_R HB4xp67_R}} {
    lappend macro_branch_chains [concat BUFx4_ASAP7_75t_R [lmap master $delays {regsub {_(R|L|SL)$} $master {_ASAP7_75t_\1}}]]
}
set macro_feed_levels 4
set macro_lead_margin 6.0
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 40
set clock_max_slew 60
set memory_clock_pins {wclk rclk}
set memory_clock_buffer BUFx8_ASAP7_75t_L
set memory_clock_offset 3.0
set clock_branch_buffer BUFx12_ASAP7_75t_L
set clock_branch_wire_delay 0.25
set clock_branch_delay 35.0
set clock_branch_tolerance 10.0
set facing_gate_tolerance 4.0
set facing_most_delays 4
# delay masters with their delay at the slow corner into a light load
set facing_delay_masters {{HB1xp67_ASAP7_75t_SL 25} {BUFx2_ASAP7_75t_L 35} {HB2xp67_ASAP7_75t_L 42} {HB4xp67_ASAP7_75t_L 66}}
set clock_branch_most_delays 6
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_branch_strip_gap 2.0
set macro_lead_window_min 30.0
set macro_lead_window_max 60.0
set macro_window 80.0
# thresholds that the ECO stage may give the macro branch's buffer and its
# delay buffers; a threshold swap keeps the cell's outline and pins, so the
# branch's routed wires stand. In the top's sign-off run 3 the stage had
# chosen other sizes, the router wired the branch again after the choice, and
# the lead came out 25 ps shorter at SS than chosen.
set macro_trim_thresholds {R L SL}
set cts_setup_margin 20
set hold_delay_cells {*/HB*xp67_ASAP7_75t_*}
set hold_margin 5

# routing
set route_setup_margin 0
# Without adjustments the global route of the last layout had no overflow
# and the detailed router ended at 1,639 violations. With 30% taken off M2
# to M5 it overflowed in the strip under the east column, where most of those
# markers lay, so the global routes now count with part of the tracks gone.
set route_layer_adjustments {M2 0.15 M3 0.15 M4 0.15 M5 0.15 M6 0.1 M7 0.1}
# Detailed routing may start with this many tracks over the adjusted
# capacity; runs that began 20 to 68 tracks over it, none over the whole
# capacity, closed with no violation.
set route_overflow_limit 200
# the paths across the die that the repair on global routes leaves 100 to
# 130 ps short are few (about 35 ends), and the ECO stage repairs them on the
# extracted wires
set route_setup_limit 150
set route_threads 8
# the router stops after this many iterations, with what violations are left,
# so that a route that does not close still ends with a database to judge
set route_end_iteration 24
set route_seed 1
# The sign-off extraction reads up to 12 ps worse than the flow's on the
# top's port paths, for setup and for hold. At a 10 ps setup margin the top
# signed off at +7.1 ps (run 4), so the repair aims 25 ps above the flow's.
set eco_setup_margin 25
set eco_hold_margin 15
# plain fillers of each threshold flavour; decap cells carry M1 shapes that
# can break spacing to wires once the nets are routed
set fill_cells {}
foreach vt {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

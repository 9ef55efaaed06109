source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/../read_design.tcl

# design with its clock tree
# signal layers M2 to M7; over the slices only M7 is free, since their
# obstructions close M1 to M6
set clock_tree_built 1
read_design $build_dir/4_cts.odb -corners {SS FF} -wires
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
file mkdir $build_dir/reports
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc route_globally {report} {
    file delete $report
    tee -variable route_report -quiet [list global_route -allow_congestion -verbose -congestion_report_file $report]
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_report -> overflow]} {
        error "the global route's report gives no total overflow"
    }
    return [list $route_report $overflow]
}

# global route, and repair on its wires where the placement's estimate fell
# short
lassign [route_globally $build_dir/reports/route.congestion_first.rpt] route_report route_overflow
estimate_parasitics -global_routing

# The port budgets count from the register at the mean clock arrival, which
# the constraints choose when they are read. Read before the wires had
# parasitics, they chose one 33 to 40 ps late at both corners, and the repairs
# passed port paths that sign-off failed.
source [file dirname [info script]]/../read_constraints.tcl
estimate_parasitics -global_routing
set first_setup [worst_slack -max]
set first_hold [worst_slack -min]
puts [format "global route: overflow %d, setup %.1f ps, hold %.1f ps" $route_overflow $first_setup $first_hold]

# Repair on the routed wires is followed by an incremental route of the
# nets it touched: a full route anew moved the clock wires and gave back
# about 100 ps of what the repair had gained. repair_design on these wires
# buffered 31,000 nets and left setup at -1.08 ns, so only timing is repaired.
if {$first_setup < 0 || $first_hold < 0} {
    global_route -start_incremental
    repair_timing -setup -setup_margin $route_setup_margin
    unset_dont_use [get_lib_cells $hold_delay_cells]
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use [get_lib_cells $hold_delay_cells]
    detailed_placement
    check_placement
    set congestion_path $build_dir/reports/route.congestion_first.rpt
    if {[file exists $congestion_path]} {
        file rename -force $congestion_path $build_dir/reports/route.congestion_before_repair.rpt
    }
    global_route -end_incremental

    # the router writes its list of overflowing gcells again at the end of
    # the incremental route, under the name that the first route gave
    set route_overflow 0
    if {[file exists $congestion_path]} {
        set congestion_file [open $congestion_path]
        foreach {match amount} [regexp -all -inline {congestion:(\d+)} [read $congestion_file]] {
            incr route_overflow $amount
        }
        close $congestion_file
    }
    estimate_parasitics -global_routing
}
write_db $build_dir/5_global.odb

set route_file [open $build_dir/reports/route.global.rpt w]
puts $route_file $route_report
close $route_file
report_checks -path_delay max -group_path_count 10 -format end > $build_dir/reports/route.global_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end > $build_dir/reports/route.global_hold.rpt
puts [format "timing on the global routes: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
if {$route_overflow > $route_overflow_limit} {
    error "global route ends with an overflow of $route_overflow, over the $route_overflow_limit tracks allowed"
}
# Detailed routing starts within route_setup_limit of setup on the global
# routes; the paths left beyond that are repaired by the ECO stage on the
# routed and extracted database.
if {[worst_slack -max] < -$route_setup_limit} {
    error [format "setup on the global routes misses by %.1f ps, past the %.0f ps that detailed routing may start from" \
        [expr {-[worst_slack -max]}] $route_setup_limit]
}

# detailed route; the technology LEF gives no antenna rules, so none are
# repaired
set_thread_count $route_threads
detailed_route -output_drc $build_dir/reports/route.drc.rpt -or_seed $route_seed -verbose 1 \
    -droute_end_iter $route_end_iteration
set_thread_count $threads

# fill, supplies
filler_placement $fill_cells
global_connect
check_placement

write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def

# timing on extracted wires, after the database and DEF are written
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
write_spef $build_dir/5_route.spef
set antenna_violations [check_antennas -report_file $build_dir/reports/route.antenna.rpt]
set route_violations 0
if {[file exists $build_dir/reports/route.drc.rpt]} {
    set drc_file [open $build_dir/reports/route.drc.rpt]
    set route_violations [regexp -all -line {^\s*violation type:} [read $drc_file]]
    close $drc_file
}

set stage route
set cells_placed 1
set parasitics_ready 1
source [file dirname [info script]]/../report_stage.tcl

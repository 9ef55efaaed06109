source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/../read_design.tcl

# design with its clock tree
set clock_tree_built 1
read_design $build_dir/4_cts.odb -corners {SS FF} -wires
set_wire_rc -clock -layer $clock_wire_layer
unset_dont_use [get_lib_cells $hold_delay_cells]

set block [ord::get_db_block]

# global route
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
proc route_globally {report} {
    tee -variable route_report -quiet {global_route -verbose -congestion_report_file $report}
    regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_report -> horizontal vertical overflow
    return [list $route_report $overflow]
}
lassign [route_globally $build_dir/reports/route.congestion_first.rpt] route_report route_overflow
puts "global route overflow before repair: $route_overflow"

# repair on the global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement

lassign [route_globally $build_dir/reports/route.congestion.rpt] route_report route_overflow
set route_file [open $build_dir/reports/route.global.rpt w]
puts $route_file $route_report
close $route_file
if {$route_overflow > 0} {
    error "global route ends with an overflow of $route_overflow"
}
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format end > $build_dir/reports/route.global_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end > $build_dir/reports/route.global_hold.rpt
puts [format "timing on the global routes: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# the technology LEF gives no antenna rules, so none are repaired; the count
# after detailed routing is reported
set_thread_count $route_threads
detailed_route -output_drc $build_dir/reports/route.drc.rpt -or_seed $route_seed -verbose 1

# last repair on extracted wires, routed again after each round; the closing
# route puts back any patch that an extraction dropped
set_extraction_rules_file $platform_dir/rcx_patterns.rules
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -route_args [list -or_seed $route_seed]
detailed_route -output_drc $build_dir/reports/route.drc.rpt -or_seed $route_seed -verbose 1
set_thread_count $threads

# fill, supplies
filler_placement $fill_cells
global_connect
check_placement

write_db $build_dir/5_route.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $build_dir/final.v

# timing on extracted wires, after the database and DEF are written
extract_parasitics -for_timing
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

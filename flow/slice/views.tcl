source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/../read_design.tcl

# routed design
# one view a session: with several corners loaded, every model would take the
# slow corner's clock to output
set view $env(FLOW_VIEW)
set corner [expr {$view eq "abstract" ? "SS" : $view}]
read_design $build_dir/5_route.odb -corners $corner -no_constraints

set view_dir $build_dir/views
file mkdir $view_dir

# layers M1 to M6 are closed over the whole slice, so the top sees the pins on
# the edges and M7 and above free
if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    exit
}

# the model is timed from the functional constraints without the ports'
# driving cells, which the top's own drivers replace
set sdc_file $view_sdc
set clock_tree_built 1
set abstract_views 1
source [file dirname [info script]]/../read_constraints.tcl
if {[llength $constraint_misses] > 0} {
    error "constraints that match nothing: $constraint_misses"
}
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing

set name [string tolower $corner]
write_timing_model -library_name ${design}_$name $view_dir/${design}_$name.lib
report_checks -path_delay max -group_path_count 5 -digits 1 > $view_dir/${design}_$name.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $view_dir/${design}_$name.hold.rpt

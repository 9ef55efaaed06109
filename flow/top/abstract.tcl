source [file dirname [info script]]/../slice/config.tcl
source [file dirname [info script]]/../read_design.tcl

# placed slice
# the abstract is timed without the ports' driving cells, which the top's own
# drivers replace
set abstract_views 1
read_design $build_dir/4_place.odb -wires
if {[llength $constraint_misses] > 0} {
    error "constraints that match nothing: $constraint_misses"
}
estimate_parasitics -placement

set abstract_dir $build_dir/abstract
file mkdir $abstract_dir

# layers M1 to M6 are closed over the whole slice, so the top sees only the
# pins on the edges and M7 and above free
write_abstract_lef -bloat_occupied_layers $abstract_dir/$design.lef
write_timing_model -library_name ${design}_ss $abstract_dir/${design}_ss.lib
report_checks -path_delay max -group_path_count 5 -digits 1 > $abstract_dir/${design}_ss.checks.rpt

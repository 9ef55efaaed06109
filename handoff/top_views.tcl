source flow/top/config.tcl
set_thread_count $env(HANDOFF_THREADS)

# one view a session: with several corners loaded, every model would take the
# slow corner's clock to output
set view $env(HANDOFF_VIEW)
set corner [expr {$view eq "abstract" ? "SS" : $view}]
set name [string tolower $corner]

# cells, memories, the macro and the routed slice by its own view of the corner
set view_lib_files [concat [corner_libraries $lib_dir $corner] \
    [list views/hbm_mc_phy_$name.lib $abstract_dir/amc_slice_$name.lib]]
foreach file $view_lib_files {
    read_liberty $file
}
read_db $build_dir/6_eco.odb

set view_dir $env(HANDOFF_VIEWS)
set report_dir $env(HANDOFF_REPORTS)
file mkdir $view_dir $report_dir

# Every layer that the top uses is closed over its bounding box, so the chip
# sees the pins on the edges and the supply pins alone. The obstructions are
# cut back to the outline afterwards, which leaves the notch free.
if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $report_dir/${design}_box.lef
    puts "PASS view abstract: $report_dir/${design}_box.lef"
    exit
}

# The model is timed on the sign-off extraction of the same layout, which the
# hand-off also carries. The parasitics are read again after the constraints,
# since the mean clock arrival that the constraints ask for leaves the port
# nets with reduced models that miss the port loads.
set spef_file $env(HANDOFF_SPEF)
read_spef $spef_file

# the constraints are a copy without the ports' driving cells, which the
# chip's own drivers replace
set sdc_file $env(HANDOFF_VIEW_SDC)
set clock_tree_built 1
set abstract_views 1
source flow/read_constraints.tcl
if {[llength $constraint_misses] > 0} {
    error "constraints that match nothing: $constraint_misses"
}
read_spef $spef_file

# A SPEF that misses nets only warns, so the drivers left bare are counted.
# Outputs that drive nothing (tie cells and unused adder outputs) have no
# wire to extract, and only a bare driver with a load fails.
proc bare_drivers {} {
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $annotation \
            -> count listed partial]} {
        error "no count in the parasitic annotation report"
    }
    set drivers [regexp -all -inline {\S+} $listed]
    if {[llength $drivers] != $count} {
        error "[llength $drivers] of $count bare drivers listed in the annotation report"
    }
    set loaded 0
    foreach driver $drivers {
        set pin [get_pins -quiet $driver]
        set net [expr {[llength $pin] ? [get_nets -of_objects $pin] : [get_nets -of_objects [get_ports $driver]]}]
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
            incr loaded
        }
    }
    return [list $count $loaded $partial]
}
if {[catch {bare_drivers} result]} {
    puts "FAIL parasitics $corner: could not run, $result"
    exit 1
}
lassign $result unannotated loaded partial
if {$loaded > 0 || $partial > 0} {
    puts "FAIL parasitics $corner: $loaded of $unannotated drivers without parasitics are loaded, $partial partly\
        annotated, from $spef_file"
    exit 1
}
puts "PASS parasitics $corner: $unannotated drivers without parasitics, none loaded, from $spef_file"

write_timing_model -library_name ${design}_$name $view_dir/${design}_$name.lib
report_checks -path_delay max -group_path_count 5 -digits 1 > $report_dir/${design}_$name.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/${design}_$name.hold.rpt
puts "PASS view $corner: $view_dir/${design}_$name.lib"

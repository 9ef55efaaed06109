# figures of a stage, and the faults that stop continuous integration, one
# "name value" line each in reports/STAGE.figures
set report_dir $build_dir/reports
file mkdir $report_dir
set report_base $report_dir/$stage
set figures [dict create]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area and cell counts
report_design_area > $report_base.area.rpt
set counts [dict create cells 0 flops 0 memories 0 taps 0 fillers 0 buffers 0]
set cell_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        dict incr counts memories
        set memory_area [expr {$memory_area + $area}]
        continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
        dict incr counts fillers
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
        dict incr counts taps
        set cell_area [expr {$cell_area + $area}]
        continue
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        dict incr counts flops
    } elseif {[string match BUFx* [$master getName]]} {
        dict incr counts buffers
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
dict set figures core_width_um [format %.3f [expr {[$core dx] / double($dbu)}]]
dict set figures core_height_um [format %.3f [expr {[$core dy] / double($dbu)}]]
dict for {name value} $counts {
    dict set figures $name $value
}
dict set figures cell_area_um2 [format %.1f $cell_area]
dict set figures memory_area_um2 [format %.1f $memory_area]
dict set figures utilization_pct [format %.2f [expr {100.0 * ($cell_area + $memory_area) / $core_area}]]

# constraints
set misses_file [open $report_base.constraints.rpt w]
if {[info exists constraint_misses]} {
    foreach miss $constraint_misses {
        puts $misses_file "matches nothing: $miss"
    }
    dict set figures constraint_misses_faults [llength $constraint_misses]
}
close $misses_file
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report_base.setup.rpt
set unconstrained 0
set setup_file [open $report_base.setup.rpt]
regexp {There (?:is|are) (\d+) unconstrained endpoint} [read $setup_file] -> unconstrained
close $setup_file
dict set figures unconstrained_endpoints_faults $unconstrained

# macros lie inside the core, fixed, and apart from each other
set macro_faults {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set macros [lrange $macros 1 end]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        lappend macro_faults "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend macro_faults "[$inst getName] leaves the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend macro_faults "[$inst getName] overlaps [$other getName]"
        }
    }
}

# every supply pin is on a supply net of its kind
set supply_faults {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend supply_faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
    }
}
foreach net_name {VDD VSS} {
    set grid_options [expr {$cells_placed ? "" : "-floorplanning"}]
    if {[catch {check_power_grid -net $net_name -error_file $report_base.grid_$net_name.rpt {*}$grid_options} message]} {
        lappend supply_faults "grid $net_name: $message"
    }
}

set placement_faults 0
if {$cells_placed} {
    if {[catch {check_placement -verbose -report_file_name $report_base.placement.rpt} message]} {
        set placement_faults 1
        lappend macro_faults "check_placement: $message"
    }
}

set faults_file [open $report_base.faults.rpt w]
foreach fault [concat $macro_faults $supply_faults] {
    puts $faults_file $fault
}
close $faults_file
dict set figures macro_faults [llength $macro_faults]
dict set figures supply_faults [llength $supply_faults]
dict set figures placement_faults $placement_faults

# timing, once cells have places; stages that load both corners or route
# set parasitics_ready after their own estimate or extraction
if {$cells_placed} {
    if {![info exists parasitics_ready]} {
        source $platform_dir/setRC.tcl
        estimate_parasitics -placement
    }
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_base.setup_paths.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $report_base.hold_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_base.limits.rpt
    set limits_file [open $report_base.limits.rpt]
    dict set figures limit_violations [regexp -all {VIOLATED} [read $limits_file]]
    close $limits_file
    set worst_file [open $report_base.worst.rpt w]
    foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1] {
        puts $worst_file [format "%8.1f  %s  ->  %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    close $worst_file
    dict set figures wns_ps [format %.1f [worst_slack -max]]
    dict set figures tns_ps [format %.1f [total_negative_slack -max]]
    dict set figures hold_wns_ps [format %.1f [worst_slack -min]]
    dict set figures hold_tns_ps [format %.1f [total_negative_slack -min]]
}
# insertion delay and skew at the register clock pins, taken midway between
# early and late as the port budgets take them
if {[info exists clock_tree_built] && $clock_tree_built} {
    set latency_file [open $report_base.clock.rpt w]
    dict for {corner pins} [::clock_arrival::sinks clk] {
        set latencies [dict values $pins]
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        set low [tcl::mathfunc::min {*}$latencies]
        set high [tcl::mathfunc::max {*}$latencies]
        puts $latency_file [format "%s: %d sinks, latency mean %.1f, least %.1f, most %.1f, skew %.1f" \
            $corner [llength $latencies] $mean $low $high [expr {$high - $low}]]
        dict set figures clock_latency_${corner}_ps [format %.1f $mean]
        dict set figures clock_skew_${corner}_ps [format %.1f [expr {$high - $low}]]
    }
    close $latency_file
}
foreach name {route_overflow route_violations antenna_violations} {
    if {[info exists $name]} {
        dict set figures $name [set $name]
    }
}

set figures_file [open $report_base.figures w]
dict for {name value} $figures {
    puts $figures_file "$name $value"
}
close $figures_file
puts "figures of $stage: $figures"

source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/../read_design.tcl

# placed design
read_design $build_dir/4_place.odb -wires

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/reports

# global route of the placed top; the router writes its list of overflowing
# gcells only in a session whose first global route names the file, and the
# placer routes on its own, so this stage runs in a session of its own
set congestion_file [file normalize $build_dir/reports/place.congestion.rpt]
file delete $congestion_file
tee -variable route_report -quiet [list global_route -allow_congestion -verbose \
    -congestion_report_file $congestion_file]
set route_file [open $build_dir/reports/place.route.rpt w]
puts $route_file $route_report
close $route_file
regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_report -> route_overflow

# overflow by region
# each overflowing gcell counts where its centre lies: over an upper or a
# lower slice, in the row or the middle channel, the corridor beside the
# notch, the north margin, the spine strip or the hub under the notch
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        lappend slices [list $inst [[$inst getBBox] yMin]]
    }
}
set slices [lsort -integer -index 1 $slices]
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > 0 && $y > 0 && $x < [[$block getDieArea] xMax] && $y < [[$block getDieArea] yMax]} {
        set notch_x $x
    }
}
set lower_y0 [lindex $slices 0 1]
set lower_y1 [[[lindex $slices 0 0] getBBox] yMax]
set upper_y0 [lindex $slices end 1]
set upper_y1 [[[lindex $slices end 0] getBBox] yMax]
set west_x1 0
set east_x0 $notch_x
set east_x1 0
foreach entry $slices {
    set box [[lindex $entry 0] getBBox]
    if {[$box xMin] < $notch_x / 2} {
        set west_x1 [expr {max($west_x1, [$box xMax])}]
    } else {
        set east_x0 [expr {min($east_x0, [$box xMin])}]
        set east_x1 [expr {max($east_x1, [$box xMax])}]
    }
}
set regions {over_upper_slices over_lower_slices row_channel middle_channel corridor north_margin spine_strip hub}
set overflow [dict create]
foreach region $regions {
    dict set overflow $region {0 0}
}
set congestion_lines {}
if {[file exists $congestion_file]} {
    set congestion [open $congestion_file]
    set congestion_lines [split [read $congestion] \n]
    close $congestion
} elseif {$route_overflow > 0} {
    error "the router wrote no congestion report for an overflow of $route_overflow"
}
foreach line $congestion_lines {
    if {[regexp {violation type: (\w+) congestion} $line -> direction]} {
        continue
    }
    if {[regexp {congestion:(\d+)} $line -> amount]} {
        continue
    }
    if {![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
        continue
    }
    set x [expr {($x0 + $x1) / 2 * $dbu}]
    set y [expr {($y0 + $y1) / 2 * $dbu}]
    set over_slice [expr {($x < $west_x1 || ($x >= $east_x0 && $x < $east_x1))}]
    if {$x >= $notch_x} {
        set region hub
    } elseif {$y < $lower_y0} {
        set region spine_strip
    } elseif {$x >= $east_x1} {
        set region corridor
    } elseif {$y >= $upper_y1} {
        set region north_margin
    } elseif {$y >= $lower_y1 && $y < $upper_y0} {
        set region row_channel
    } elseif {!$over_slice} {
        set region middle_channel
    } elseif {$y >= $upper_y0} {
        set region over_upper_slices
    } else {
        set region over_lower_slices
    }
    set index [expr {$direction eq "Horizontal" ? 0 : 1}]
    dict set overflow $region [lreplace [dict get $overflow $region] $index $index \
        [expr {[lindex [dict get $overflow $region] $index] + $amount}]]
}
set region_file [open $build_dir/reports/place.overflow.rpt w]
puts $region_file [format "%-20s %10s %10s" region horizontal vertical]
dict for {region amounts} $overflow {
    puts $region_file [format "%-20s %10d %10d" $region {*}$amounts]
}
close $region_file

# timing on the routes' layers, which the placement's estimate averages away
estimate_parasitics -global_routing
set worst_file [open $build_dir/reports/place.route_worst.rpt w]
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1] {
    puts $worst_file [format "%8.1f  %s  ->  %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $worst_file

set figures_file [open $build_dir/reports/congestion.figures w]
puts $figures_file "route_overflow $route_overflow"
puts $figures_file "route_wns_ps [format %.1f [worst_slack -max]]"
puts $figures_file "route_tns_ps [format %.1f [total_negative_slack -max]]"
dict for {region amounts} $overflow {
    puts $figures_file "overflow_${region} [expr {[lindex $amounts 0] + [lindex $amounts 1]}]"
}
close $figures_file
puts "overflow by region: $overflow"

source [file dirname [info script]]/config.tcl
set_thread_count $threads

define_corners slow fast
foreach file [dict get $corner_lib_files SS] {
    read_liberty -corner slow $file
}
foreach file [dict get $corner_lib_files FF] {
    read_liberty -corner fast $file
}
read_db $build_dir/5_route.odb
set clock_tree_built 1
source [file dirname [info script]]/../read_constraints.tcl
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# the routed wires' parasitics from the route stage's extraction; extracting
# here would drop the router's patches before the database is written
read_spef -corner slow $build_dir/5_route.spef
read_spef -corner fast $build_dir/5_route.spef

proc limit_violations {} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    return [regexp -all {VIOLATED} $text]
}

set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set limits_before [limit_violations]
puts [format "routed: setup %.1f ps, hold %.1f ps, %d limit violations" $setup_before $hold_before $limits_before]

# one round of repair on the routed database, where anything is left
# Cells that stand are locked through legalization, so only new and resized
# cells move, and only the nets whose pins changed are routed again. Only
# timing is repaired: repair_design here buffered 8,995 nets, mostly long
# wires, and the route then began again from 164,697 violations; the limits
# that stay are those of wires over the slices, where no buffer can stand.
set eco_round [expr {$setup_before < 0 || $hold_before < 0 || $limits_before > 0}]
if {$eco_round} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin 0
    unset_dont_use [get_lib_cells $hold_delay_cells]
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use [get_lib_cells $hold_delay_cells]
    set standing {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places [$inst getName]]
                && [lindex [dict get $places [$inst getName]] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend standing $inst
        }
    }
    detailed_placement
    foreach inst $standing {
        $inst setPlacementStatus PLACED
    }
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [dict get $places $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "nets routed again: [dict size $touched]"
    global_route -end_incremental
    set_thread_count $route_threads
    detailed_route -output_drc $build_dir/reports/eco.drc.rpt -or_seed $route_seed -verbose 1
    set_thread_count $threads
    filler_placement $fill_cells
    global_connect
    check_placement
}

write_db $build_dir/6_eco.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $build_dir/final.v

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
set route_violations 0
if {$eco_round && [file exists $build_dir/reports/eco.drc.rpt]} {
    set drc_file [open $build_dir/reports/eco.drc.rpt]
    set route_violations [regexp -all -line {^\s*violation type:} [read $drc_file]]
    close $drc_file
}

set stage eco
set cells_placed 1
set parasitics_ready 1
source [file dirname [info script]]/../report_stage.tcl
set figures_file [open $report_base.figures a]
puts $figures_file "eco_round $eco_round"
puts $figures_file "routed_wns_ps [format %.1f $setup_before]"
puts $figures_file "routed_hold_wns_ps [format %.1f $hold_before]"
puts $figures_file "routed_limit_violations $limits_before"
close $figures_file

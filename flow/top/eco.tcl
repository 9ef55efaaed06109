source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/../read_design.tcl

# Two rounds. The first repairs the routed design on the route stage's own
# extraction. The second repairs the first one's result on its DEF extracted
# as sign-off extracts it (FLOW_ECO_PARASITICS, flow/extract.tcl), where a
# 30 fF wire over a slice took 23 ps more than in the router's extraction.
# The second round writes the final DEF and netlist.
set eco_parasitics [expr {[info exists env(FLOW_ECO_PARASITICS)] ? $env(FLOW_ECO_PARASITICS) : ""}]
if {$eco_parasitics eq ""} {
    set eco_stage eco_1
    set eco_from $build_dir/5_route.odb
    set spef_file $build_dir/5_route.spef
} else {
    set eco_stage eco
    set eco_from $build_dir/6_eco_1.odb
    set spef_file $eco_parasitics
}

# routed design
set clock_tree_built 1
read_design $eco_from -corners {SS FF} -wires

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the routed wires' parasitics from an extraction of the same wires;
# extracting here would drop the router's patches before the database is
# written
proc read_wires {} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::spef_file
    }
}
read_wires

# port budgets again, from the mean clock arrival on the extracted wires
source [file dirname [info script]]/../read_constraints.tcl
read_wires

proc arrival_at {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no arrival of clk at $pin at the $corner corner"
    }
    return [expr {($early + $late) / 2.0}]
}

source [file dirname [info script]]/facing.tcl

# the least distance, over both corners, of the lead from the edges of its
# window and of the farthest facing register from the 80 ps bound
proc window_margin {macro_pin facing} {
    set margin 1000.0
    foreach corner {slow fast} {
        lassign [dict get $facing $corner] mean least most
        set arrival [arrival_at $macro_pin $corner]
        set lead [expr {$mean - $arrival}]
        set apart [expr {max($most - $arrival, $arrival - $least)}]
        set margin [expr {min($margin, $lead - $::macro_lead_window_min, $::macro_lead_window_max - $lead,
            $::macro_window - $apart)}]
        dict set ::macro_leads $corner [list $lead $apart]
    }
    return $margin
}

# a master's outline, obstructions and pin shapes; two masters with the same
# footprint can be swapped on a routed database without new wires
set footprints [dict create]
proc box_layer {box} {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
        set via [$box getTechVia]
        return [expr {$via eq "NULL" ? "-" : [$via getName]}]
    }
    return [$layer getName]
}
proc footprint {name} {
    if {[dict exists $::footprints $name]} {
        return [dict get $::footprints $name]
    }
    set master [[ord::get_db] findMaster $name]
    set shapes {}
    # obstructions on the threshold implant layers differ between thresholds
    # and mean nothing to the router
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] ni {ROUTING CUT}} {
            continue
        }
        lappend shapes [list OBS [box_layer $box] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [box_layer $box] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set key [list [$master getWidth] [$master getHeight] [lsort $shapes]]
    dict set ::footprints $name $key
    return $key
}

# the masters of the same cell at the thresholds that the trim may use,
# each with the footprint of the given master
proc threshold_variants {name} {
    set variants [list $name]
    if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem]} {
        foreach threshold $::macro_trim_thresholds {
            set other $stem$threshold
            if {$other ne $name && [[ord::get_db] findMaster $other] ne "NULL"
                    && [footprint $other] eq [footprint $name]} {
                lappend variants $other
            }
        }
    }
    return $variants
}

# the clock arrivals at the registers that face the macro: mean, least and
# most at each corner
proc facing_arrivals {macro} {
    set pins [facing_clock_pins $macro]
    set facing [dict create]
    foreach corner {slow fast} {
        set arrivals [lmap pin $pins {arrival_at $pin $corner}]
        dict set facing $corner [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
    return $facing
}

proc macro_instance {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::macro_master} {
            return $inst
        }
    }
    error "no instance of $::macro_master"
}

# every mix of thresholds for the branch's buffer and delay buffers is timed,
# and the one with the widest margin stays; sizes stay, so the wires do
proc trim_macro_clock {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set macro [macro_instance]
    set macro_pin [$macro getName]/clk
    set facing [facing_arrivals $macro]
    set delays {}
    foreach inst [$block getInsts] {
        if {[string match macro_clock_delay* [$inst getName]]} {
            lappend delays [$inst getName]
        }
    }
    set delays [concat [list macro_clock_buffer] [lsort $delays]]
    set mixes [list {}]
    foreach name $delays {
        set longer {}
        foreach mix $mixes {
            foreach master [threshold_variants [[[$block findInst $name] getMaster] getName]] {
                lappend longer [concat $mix [list $master]]
            }
        }
        set mixes $longer
    }
    set best ""
    foreach mix $mixes {
        foreach name $delays master $mix {
            [$block findInst $name] swapMaster [$db findMaster $master]
        }
        set margin [window_margin $macro_pin $facing]
        if {$best eq "" || $margin > [lindex $best 0]} {
            set best [list $margin $mix $::macro_leads]
        }
    }
    foreach name $delays master [lindex $best 1] {
        [$block findInst $name] swapMaster [$db findMaster $master]
    }
    dict for {corner figures} [lindex $best 2] {
        puts [format "macro clock, %s: lead %.1f ps, farthest facing register %.1f ps" $corner {*}$figures]
    }
    puts [format "macro clock chain {%s} of %d mixes, margin %.1f ps" [lindex $best 1] [llength $mixes] [lindex $best 0]]
}

# a master that synthesis could have used, or a scan flop, which the scan
# stage puts in by name
proc usable {master} {
    foreach pattern $::dont_use_cells {
        if {$pattern ne "SDF*" && [string match $pattern $master]} {
            return 0
        }
    }
    return 1
}

# the driver of each pin over its slew limit takes the next drive strength of
# its cell, where the library has one
proc upsize_slew_drivers {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    with_output_to_variable text {report_check_types -max_slew -violators}
    set drivers [dict create]
    foreach {match pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $text] {
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
        if {$net eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            dict set drivers [get_full_name [$driver instance]] 1
        }
    }
    set resized 0
    foreach name [dict keys $drivers] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*x)(\d+)(\w*_ASAP7_75t_\w+)$} $master -> stem drive rest]} {
            continue
        }
        foreach step {1 2 3 4 5 6 7 8 9 10 11 12} {
            set bigger [$db findMaster $stem[expr {$drive + $step}]$rest]
            if {$bigger ne "NULL" && [usable [$bigger getName]]} {
                if {[$inst getPlacementStatus] eq "FIRM"} {
                    $inst setPlacementStatus PLACED
                }
                $inst swapMaster $bigger
                incr resized
                break
            }
        }
    }
    puts "drivers sized up for slew: $resized of [dict size $drivers]"
    return $resized
}

# a wire still over the slew limit where its driver has no larger size gets
# a buffer halfway between the driver and the load, leaves of the scan
# enable tree too
proc split_slow_wires {} {
    set block [ord::get_db_block]
    with_output_to_variable text {report_check_types -max_slew -violators}
    set split 0
    foreach {match pin_name} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $text] {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq "" || [get_property $pin direction] ne "input"} {
            continue
        }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            continue
        }
        set load_inst [$block findInst [get_full_name [$pin instance]]]
        set driver_inst [$block findInst [get_full_name [$driver instance]]]
        if {$load_inst eq "NULL" || $driver_inst eq "NULL"} {
            continue
        }
        lassign [[$load_inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found load_x load_y
        lassign [[$driver_inst findITerm [get_property $driver lib_pin_name]] getAvgXY] found driver_x driver_y
        set net [[$load_inst findITerm [get_property $pin lib_pin_name]] getNet]
        if {$net eq "NULL"} {
            continue
        }
        $net setDoNotTouch 0
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell $::slew_buffer -load_pins [list $pin] \
            -location [list [expr {($load_x + $driver_x) / 2.0 / $dbu}] [expr {($load_y + $driver_y) / 2.0 / $dbu}]]
        incr split
    }
    puts "wires split for slew: $split"
}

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
set eco_round [expr {$setup_before < $eco_setup_margin || $hold_before < $eco_hold_margin || $limits_before > 0}]
if {$eco_round} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    remove_fillers
    global_route -start_incremental

    # A buffer stands at each input port that still meets logic. Hold repair
    # had put one at most ports, and sign-off wants one at every port that
    # switches; the last layout left 32 ports straight on slice pins.
    set die [$block getDieArea]
    set inset [expr {int(2.0 * $dbu)}]
    set port_buffers 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] == 0} {
            continue
        }
        lassign [$bterm getFirstPinLocation] found x y
        set x [expr {min(max($x, [$die xMin] + $inset), [$die xMax] - $inset)}]
        set y [expr {min(max($y, [$die yMin] + $inset), [$die yMax] - $inset)}]
        set name "port_buffer_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] {_}]"
        set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] $name]
        set load_net [odb::dbNet_create $block "${name}_net"]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $load_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $load_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr port_buffers
    }
    global_connect
    puts "buffers added at input ports: $port_buffers"

    # The macro's clock lead is set on the extracted wires by the thresholds
    # of its branch's buffers. The tree step aims it on estimated wires, and
    # the routed top came out 20 ps early at the slow corner.
    trim_macro_clock

    # Drivers of the wires still over the slew limit get the next size up. A
    # repair_design here had buffered 8,995 nets, mostly long wires over the
    # slices, and the route then began again from 164,697 violations. The
    # limit is held 20 ps under the library's 320 ps while this runs, since
    # a buffer of the timing repair came out 0.25 ps over it once extracted.
    set_max_transition 300 [current_design]
    foreach round {1 2 3} {
        if {[upsize_slew_drivers] == 0} {
            break
        }
    }
    split_slow_wires

    repair_timing -setup -setup_margin $eco_setup_margin
    unset_dont_use [get_lib_cells $hold_delay_cells]
    repair_timing -hold -hold_margin $eco_hold_margin
    set_dont_use [get_lib_cells $hold_delay_cells]
    upsize_slew_drivers
    set_max_transition 1000 [current_design]

    set standing {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places [$inst getName]]
                && [footprint [lindex [dict get $places [$inst getName]] 0]] eq [footprint [[$inst getMaster] getName]]} {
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
        # a cell that kept its footprint and its place keeps its wires
        if {[dict exists $places $name]} {
            lassign [dict get $places $name] master x y
            if {[list $x $y] eq [$inst getLocation] && [footprint $master] eq [footprint [[$inst getMaster] getName]]} {
                continue
            }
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
    detailed_route -output_drc $build_dir/reports/$eco_stage.drc.rpt -or_seed $route_seed -verbose 1
    set_thread_count $threads
    filler_placement $fill_cells
    global_connect
    check_placement
}

# the first round's DEF is what the sign-off command extracts for the second
if {$eco_stage eq "eco_1"} {
    write_db $build_dir/6_eco_1.odb
    write_def $build_dir/6_eco_1.def
} else {
    write_db $build_dir/6_eco.odb
    write_def $build_dir/final.def
    write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $build_dir/final.v
}

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
set route_violations 0
if {$eco_round && [file exists $build_dir/reports/$eco_stage.drc.rpt]} {
    set drc_file [open $build_dir/reports/$eco_stage.drc.rpt]
    set route_violations [regexp -all -line {^\s*violation type:} [read $drc_file]]
    close $drc_file
}

set stage $eco_stage
set cells_placed 1
set parasitics_ready 1
source [file dirname [info script]]/../report_stage.tcl
set figures_file [open $report_base.figures a]
puts $figures_file "eco_round $eco_round"
puts $figures_file "routed_wns_ps [format %.1f $setup_before]"
puts $figures_file "routed_hold_wns_ps [format %.1f $hold_before]"
puts $figures_file "routed_limit_violations $limits_before"
# the macro's clock window on the final wires
set macro_pin [[macro_instance] getName]/clk
set final_margin [window_margin $macro_pin [facing_arrivals [macro_instance]]]
dict for {corner figures} $macro_leads {
    lassign $figures lead apart
    puts [format "final macro clock, %s: lead %.1f ps, farthest facing register %.1f ps" $corner $lead $apart]
    puts $figures_file [format "macro_lead_%s_ps %.1f" $corner $lead]
    puts $figures_file [format "macro_farthest_%s_ps %.1f" $corner $apart]
}
puts $figures_file [format "macro_window_margin_ps %.1f" $final_margin]
close $figures_file

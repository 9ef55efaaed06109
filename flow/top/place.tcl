source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/../read_design.tcl

# design with its scan flops
read_design $build_dir/3_scan.odb -wires

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# first placement, which gives the scan order; the rows keep the cells in the
# strip, the hub, the corridor and the north margin
global_placement -density $place_density -random_seed $place_seed

# The ring node's registers that take a slice's event pin stand at the point
# of the ring region nearest to that pin. Placed for wire length they went up
# to 75 um into the region, and the path from the east column's event
# registers, which crosses the die, kept 1 ps of setup at the flow's ECO.
detailed_placement

# the slice event pin that a register's data come from, through at most
# three cells (the reset gate and the pin buffer)
proc event_pin {net depth} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $::slice_master && [string match evt_* [[$iterm getMTerm] getName]]} {
            return $iterm
        }
    }
    if {$depth == 0} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                set pin [event_pin [$input getNet] [expr {$depth - 1}]]
                if {$pin ne ""} {
                    return $pin
                }
            }
        }
    }
    return ""
}

set event_registers 0
foreach group [$block getGroups] {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    foreach inst [$group getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set pin [event_pin [[$inst findITerm D] getNet] 3]
        if {$pin eq ""} {
            continue
        }
        lassign [$pin getAvgXY] found pin_x pin_y
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set x [expr {min(max($pin_x, [$box xMin]), [$box xMax] - $width)}]
        set y [expr {min(max($pin_y, [$box yMin]), [$box yMax] - $height)}]
        $inst setLocation $x $y
        incr event_registers
    }
}
puts "event registers set beside their slices: $event_registers"

# The registers of the column and ring regions keep the places that the
# regions gave them, and the regions go: the legalizer treats a region as a fence and moved the repairs'
# buffers, which join no group, up to 260 um out of it.
detailed_placement
set region_registers 0
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            $inst setPlacementStatus FIRM
            incr region_registers
        }
    }
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}
puts "registers held in place: $region_registers"

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        lappend slices [list $inst [[$inst getBBox] yMin]]
    }
}

# clock domains
# the flops of a domain are found from its clock port through the clock
# gates and any buffers on the way
proc domain_flops {block clock} {
    set flops {}
    set nets [list [[$block findBTerm $clock] getNet]]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                lappend flops $inst
            } elseif {[regexp {^(ICG|BUF|INV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $flops
}

# chains
# each clock's flops are cut into bands across the height, one a chain, and
# each band is walked west to east in columns, up one and down the next, so
# a chain starts near its scan input on the west edge and ends near its scan
# output on the east edge
set strip [expr {int($scan_strip_height * $dbu)}]
set chains {}
dict for {clock chain_numbers} $scan_chains {
    set flops {}
    foreach inst [domain_flops $block $clock] {
        lappend flops [concat $inst [center $inst]]
    }
    set flops [lsort -integer -index 2 $flops]
    set count [llength $chain_numbers]
    set chain_length [expr {int(ceil([llength $flops] / double($count)))}]
    for {set index 0} {$index < $count} {incr index} {
        set band [lrange $flops [expr {$index * $chain_length}] [expr {($index + 1) * $chain_length - 1}]]
        set columns [dict create]
        foreach flop $band {
            dict lappend columns [expr {[lindex $flop 1] / $strip}] $flop
        }
        set order {}
        set down 0
        foreach key [lsort -integer [dict keys $columns]] {
            set column [lsort -integer -index 2 [dict get $columns $key]]
            if {$down} {
                set column [lreverse $column]
            }
            set down [expr {!$down}]
            foreach flop $column {
                lappend order [lindex $flop 0]
            }
        }

        # no chain ends on the first stage of a synchronizer
        set last [expr {[llength $order] - 1}]
        while {$last > 0 && [regexp $sync_first_stage [[lindex $order $last] getName]]} {
            incr last -1
        }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
        lappend chains [lindex $chain_numbers $index] $clock $order
    }
}

# each QN feeds the next SI, so every stage inverts the shifted data
set chain_file [open $build_dir/reports/scan_chains.rpt w]
foreach {chain clock order} $chains {
    set previous [port_net $block "scan_in\[$chain\]"]
    puts $chain_file "chain $chain clock $clock length [llength $order] from scan_in\[$chain\] to scan_out\[$chain\]"
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst QN]
        puts $chain_file [$inst getName]
    }

    # the scan output is tied low in the netlist: the port leaves its tie for
    # a buffer after the last flop, and a tie left without loads goes
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set tied_net [$bterm getNet]
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    $bterm connect $out_net
    if {$tied_net ne "NULL" && [llength [$tied_net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tied_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$tied_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied_net
        }
    }
    set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [center [lindex $order end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
close $chain_file

# scan enable tree
# the enable pins are split by halves, alternately across x and y, until each
# group fits one buffer; each level of buffers is split the same way, with
# fewer and stronger buffers above the leaves
proc split_groups {items limit axis} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set sorted [lsort -integer -index [expr {$axis + 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit [expr {1 - $axis}]] \
        [split_groups [lrange $sorted $half end] $limit [expr {1 - $axis}]]]
}

set enable_net [port_net $block scan_en]
set sinks {}
foreach iterm [$enable_net getITerms] {
    lappend sinks [concat $iterm [center [$iterm getInst]]]
}
set level 0
set fanout $scan_enable_leaf_fanout
set master [$db findMaster $scan_enable_leaf_buffer]
while {[llength $sinks] > $fanout} {
    set drivers {}
    set group_index 0
    foreach group [split_groups $sinks $fanout 0] {
        set name "scan_en_tree_${level}_$group_index"
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block [string map {scan_en_tree_ scan_en_net_} $name]]
        [$buffer findITerm Y] connect $net
        set x 0
        set y 0
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
            set x [expr {$x + [lindex $sink 1]}]
            set y [expr {$y + [lindex $sink 2]}]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $enable_net
        lappend drivers [list [$buffer findITerm A] $x $y]
        incr group_index
    }
    set sinks $drivers
    set fanout $scan_enable_fanout
    set master [$db findMaster $scan_enable_buffer]
    incr level
}

# The leaf nets keep their shape through repair, which may only size their
# buffers. The nets above them span the slices, and repair buffers them: kept
# whole, their far ends reached 0.69 ns of slew.
set_dont_touch [get_nets scan_en_net_0_*]
global_connect

# the scan and event wires of the slices cross the die to its edges and the
# ring node, so they take the upper layers, whose wires are faster
set long_nets {}
foreach entry $slices {
    foreach iterm [[lindex $entry 0] getITerms] {
        if {![regexp {^(scan_in|scan_out|evt_)} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend long_nets [[$iterm getNet] getName]
        foreach other [[$iterm getNet] getITerms] {
            if {[string match pin_buffer_* [[$other getInst] getName]]} {
                lappend long_nets [[[[$other getInst] findITerm Y] getNet] getName]
            }
        }
    }
}
set_net_routing -layers $long_net_layers [get_nets $long_nets]

# timing-driven placement and repair
# Cells swell where the global routes crowd: without it the routes ran one
# track over on 28 gcell edges in the strip, beside the M7 straps whose via
# stacks down to the rails take part of the M3 to M6 tracks.
global_placement -timing_driven -routability_driven -incremental -density $place_density -random_seed $place_seed
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design
detailed_placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement

write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def
write_verilog -remove_cells [list $tap_master] $build_dir/4_place.v

set stage place
set cells_placed 1
source [file dirname [info script]]/../report_stage.tcl

# the stage report counts the slices and the macro as memories over the
# whole bounding box, so the top's utilization is also given as the
# standard cells' share of its rows
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
}
set figures_file [open $report_base.figures a]
puts $figures_file "row_area_um2 [format %.1f $row_area]"
puts $figures_file "row_utilization_pct [format %.2f [expr {100.0 * $cell_area / $row_area}]]"
close $figures_file

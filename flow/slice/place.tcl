source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/../read_design.tcl

# design with its scan flops
read_design $build_dir/3_scan.odb -wires

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# first placement, which gives the scan order
global_placement -density $place_density -random_seed $place_seed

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

# chains
# the flops are cut into vertical stripes, one a chain; each chain goes up the
# west half of its stripe and down the east half in strips of rows, so that it
# starts and ends near the spine pins on the south edge
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [concat $inst [center $inst]]
    }
}
set flops [lsort -integer -index 1 $flops]
set chain_length [expr {int(ceil([llength $flops] / double($scan_chains)))}]
set strip [expr {int($scan_strip_height * $dbu)}]

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set stripe [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set order {}
    foreach side [list [lrange $stripe 0 [expr {$half - 1}]] [lrange $stripe $half end]] direction {up down} {
        set strips [dict create]
        foreach flop $side {
            dict lappend strips [expr {[lindex $flop 2] / $strip}] $flop
        }
        set strip_keys [lsort -integer [dict keys $strips]]
        if {$direction eq "down"} {
            set strip_keys [lreverse $strip_keys]
        }
        set east 0
        foreach key $strip_keys {
            set row [lsort -integer -index 1 [dict get $strips $key]]
            if {$east} {
                set row [lreverse $row]
            }
            set east [expr {!$east}]
            foreach flop $row {
                lappend order [lindex $flop 0]
            }
        }
    }

    # no chain ends on the first stage of a synchronizer
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [regexp $sync_first_stage [[lindex $order $last] getName]]} {
        incr last -1
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    lappend chains $order
}

# each QN feeds the next SI, so every stage inverts the shifted data
set chain_file [open $build_dir/reports/scan_chains.rpt w]
set chain 0
foreach order $chains {
    set previous [port_net $block "scan_in\[$chain\]"]
    puts $chain_file "chain $chain length [llength $order] from scan_in\[$chain\] to scan_out\[$chain\]"
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst QN]
        puts $chain_file [$inst getName]
    }

    # the scan output is tied low in the netlist: its driver makes way for a buffer
    set out_net [port_net $block "scan_out\[$chain\]"]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            foreach input [$driver getITerms] {
                set net [$input getNet]
                if {$net eq "NULL" || ![$input isInputSignal]} {
                    continue
                }
                $input disconnect
                set left [$net getITerms]
                set tie [[lindex $left 0] getInst]
                if {[llength $left] == 1 && [string match TIE* [[$tie getMaster] getName]]} {
                    odb::dbInst_destroy $tie
                    odb::dbNet_destroy $net
                }
            }
            odb::dbInst_destroy $driver
        }
    }
    set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [center [lindex $order end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr chain
}
close $chain_file

# scan enable tree
# the enable pins are split by halves, alternately across x and y, until each
# group fits one buffer; each level of buffers is split the same way, with
# fewer and stronger buffers above the leaves, up to one root buffer that the
# port drives alone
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
while {[llength $sinks] > 1} {
    set drivers {}
    set group_index 0
    foreach group [split_groups $sinks $fanout 0] {
        set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$group_index"]
        set net [odb::dbNet_create $block "scan_en_tree_${level}_$group_index"]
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

# the tree's nets keep their shape through repair, which may only size its buffers
set_dont_touch [get_nets {scan_en scan_en_tree_*}]
global_connect

# timing-driven placement and repair
global_placement -timing_driven -incremental -density $place_density -random_seed $place_seed
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design
detailed_placement
improve_placement

# congestion, from a global route that later stages make again
tee -variable route_report -quiet {global_route -allow_congestion -verbose \
    -congestion_report_file $build_dir/reports/place.congestion.rpt}
set route_file [open $build_dir/reports/place.route.rpt w]
puts $route_file $route_report
close $route_file
regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_report -> \
    overflow_horizontal overflow_vertical route_overflow

write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def
write_verilog -remove_cells [list $tap_master] $build_dir/4_place.v

set stage place
set cells_placed 1
source [file dirname [info script]]/../report_stage.tcl

source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/../read_design.tcl

# placed design
# hold is repaired at the fast corner while setup is judged at the slow one
read_design $build_dir/4_place.odb -corners {SS FF} -wires

# the platform prices clock wires at about 51 ohm/um, while the tree is routed
# on M5 with about 19
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a buffer behind every input that meets anything else, kept through the
# repairs, so the top's wire sees one known load
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] eq "clk"} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_net
        incr port_buffers
    }
}
puts "input ports given a buffer: $port_buffers"
set_opt_config -keep_port_buffers 1

# memories off the tree
# the tree builder would give the memories a branch of their own, balanced
# against the registers only roughly, so their clock pins wait until the
# register tree stands
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $memory_master} {
        continue
    }
    lappend memories $inst
    foreach pin $memory_clock_pins {
        [$inst findITerm $pin] disconnect
    }
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew

# memories onto the tree
# Each memory gets a buffer of its own beside its clock pins, fed from the
# clock input net of the nearest clock gate. Nearly every register sits
# behind a clock gate and its subtree, so the memory is clocked a little ahead
# of the registers around it. The memories ask 50 ps of hold at every corner,
# which the early clock covers where hold buffers would take a few cells on
# each of some 850 inputs.
set clock_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend clock_gates [list $inst [center $inst]]
    }
}
if {[llength $clock_gates] == 0} {
    error "the slice has no clock gate to hang the memories beside"
}

set memory_leaves [open $build_dir/reports/cts.memory_clocks.rpt w]
set memory_index 0
foreach inst $memories {
    lassign [[$inst findITerm [lindex $memory_clock_pins 0]] getAvgXY] found pin_x pin_y
    set nearest ""
    set nearest_distance 0
    foreach gate $clock_gates {
        lassign $gate gate_inst location
        lassign $location x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $gate_inst
            set nearest_distance $distance
        }
    }
    set feed [[$nearest findITerm CLK] getNet]

    set name memory_clock_$memory_index
    set buffer [odb::dbInst_create $block [$db findMaster $memory_clock_buffer] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach pin $memory_clock_pins {
        [$inst findITerm $pin] connect $net
    }
    $buffer setLocation [expr {round($pin_x + $memory_clock_offset * $dbu)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts $memory_leaves [format "%s  %s from %s, the clock of %s at %.1f um" [$inst getName] ${name}_buffer [$feed getName] \
        [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
    incr memory_index
}
close $memory_leaves
global_connect
detailed_placement

# port budgets follow the tree
set clock_tree_built 1
source [file dirname [info script]]/../read_constraints.tcl
estimate_parasitics -placement

# setup at the slow corner, hold at both
# the delay cells are freed for hold, since the input ports' budgets start at
# the mean clock arrival and each of their first registers needs 30 to 40 ps
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def

set stage cts
set cells_placed 1
set parasitics_ready 1
estimate_parasitics -placement
source [file dirname [info script]]/../report_stage.tcl

source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/../read_design.tcl

# placed design
# setup is judged at the slow corner and hold at both; the slices and the
# macro take their own views at each corner
read_design $build_dir/4_place.odb -corners {SS FF} -wires

# the platform prices clock wires at about 51 ohm/um, while the tree is routed
# on M5 with about 19
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc instances_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# the clock's arrival at a pin, midway between early and late
proc arrival_at {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no arrival of clk at $pin at the $corner corner"
    }
    return [expr {($early + $late) / 2.0}]
}

proc mean_arrival {pins corner} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [arrival_at $pin $corner]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# a slice's insertion delay at a 40 ps edge from its timing view: the mean
# of its earliest and latest register, and the latest
proc slice_insertion_of {lib_path {kind mean}} {
    set lib_file [open $lib_path]
    set text [read $lib_file]
    close $lib_file
    set paths {}
    foreach tree {min max} {
        set pattern [string map [list KIND $tree] {timing_type : KIND_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([^"]+)"\)}]
        if {![regexp $pattern $text -> values]} {
            error "$lib_path gives no $tree clock tree path"
        }
        lappend paths [lindex [split $values ,] 4]
    }
    if {$kind eq "max"} {
        return [lindex $paths 1]
    }
    return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
}

# a clock buffer of its own, fed from a net of the built tree
proc clock_leaf {name feed master location} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $net
}

# memories, slices and the macro off the tree
# The tree builder would put the memories on a branch of their own, balanced
# against the registers only roughly, and its tree from the middle of the die
# reached the slices' clock pins 600 ps late at the slow corner, well past
# the insertion limit once their own insertion is added. The tree is built
# for the registers alone; the memories then hang on it beside their clock
# gates, and the slices and the macro get branches of their own, each fed
# from the tree net that clocks its pin when it must be clocked.
file mkdir $build_dir/reports
set memories [instances_of $block $memory_master]
foreach inst $memories {
    foreach pin $memory_clock_pins {
        [$inst findITerm $pin] disconnect
    }
}
set slices [instances_of $block $slice_master]
foreach inst $slices {
    [$inst findITerm clk] disconnect
}
set macro [lindex [instances_of $block $macro_master] 0]
set macro_clock [$macro findITerm clk]
$macro_clock disconnect

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew

# memories onto the register tree
# each memory gets a buffer beside its clock pins, fed from the clock input
# net of the nearest clock gate, so it is clocked a little ahead of the
# registers around it, which covers its 50 ps of hold
set clock_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lassign [[$inst findITerm CLK] getAvgXY] found x y
        lappend clock_gates [list $inst $x $y]
    }
}
set memory_report [open $build_dir/reports/cts.memory_clocks.rpt w]
set memory_index 0
foreach inst $memories {
    lassign [[$inst findITerm [lindex $memory_clock_pins 0]] getAvgXY] found pin_x pin_y
    set nearest ""
    foreach gate $clock_gates {
        lassign $gate gate_inst x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $gate_inst
            set nearest_distance $distance
        }
    }
    set feed [[$nearest findITerm CLK] getNet]
    set net [clock_leaf memory_clock_$memory_index $feed $memory_clock_buffer \
        [list [expr {round($pin_x - $memory_clock_offset * $dbu)}] [expr {round($pin_y)}]]]
    foreach pin $memory_clock_pins {
        [$inst findITerm $pin] connect $net
    }
    puts $memory_report [format "%s  from %s, the clock of %s at %.1f um" [$inst getName] [$feed getName] \
        [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
    incr memory_index
}
close $memory_report
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the driver of a net, or an empty string
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# whether a clock net lies behind a clock gate
proc gated_net {net} {
    for {set hop 0} {$hop < 30} {incr hop} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return 0
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return 1
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

# arrival of every buffered net of the clk tree at the slow corner
# A branch fed from behind a clock gate would stop with the gate, so the
# gates' own subtrees offer no feed.
set tree_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match memory_clock_* [$net getName]] || [gated_net $net]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set driver_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            if {[catch {arrival_at $driver_pin slow} arrival]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            lappend tree_nets [list $net $driver_pin $x $y $arrival]
        }
    }
}

# a branch's buffers and nets go, its pin left unconnected
proc remove_branch {name iterm} {
    set block [ord::get_db_block]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    foreach inst [$block getInsts] {
        if {[$inst getName] ne "${name}_buffer" && ![string match ${name}_delay* [$inst getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }
}

# A branch: a buffer at a chosen place that drives one clock pin, fed from
# the tree net that comes nearest to the target arrival at the slow corner,
# counting the wire from the net's driver. The branch's own delay is measured
# on each try and the feeds ranked again.
proc clock_branch {name iterm location target {tolerance ""} {reach ""}} {
    global block dbu tree_nets clock_branch_wire_delay
    if {$tolerance eq ""} {
        set tolerance $::clock_branch_tolerance
    }
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    lassign $location x y
    set delay $::clock_branch_delay
    set tried {}
    set best ""
    foreach try {1 2 3 4 5 6} {
        set ranked {}
        foreach entry $tree_nets {
            lassign $entry net driver_pin net_x net_y arrival
            if {[lsearch -exact $tried $driver_pin] >= 0} {
                continue
            }
            set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
            if {$reach ne "" && $distance > $reach} {
                continue
            }
            set predicted [expr {$arrival + $delay + $clock_branch_wire_delay * $distance}]
            lappend ranked [list [expr {abs($predicted - $target)}] $entry $distance]
        }
        if {[llength $ranked] == 0} {
            break
        }
        lassign [lindex [lsort -real -index 0 $ranked] 0] miss entry distance
        lassign $entry net driver_pin net_x net_y feed_arrival
        lappend tried $driver_pin
        remove_branch $name $iterm
        set branch_net [clock_leaf $name $net $::clock_branch_buffer $location]
        $iterm connect $branch_net
        detailed_placement
        estimate_parasitics -placement
        set arrival [arrival_at $pin slow]
        set delay [expr {$arrival - $feed_arrival - $clock_branch_wire_delay * $distance}]
        puts [format "%s from %s, %.0f um away: %.1f ps at the slow corner, aim %.1f" $pin $driver_pin $distance $arrival $target]
        set miss [expr {$arrival <= $target + $tolerance ? $target - $arrival : 1000.0 + $arrival - $target}]
        if {$best eq "" || $miss < [lindex $best 0]} {
            set best [list $miss $entry $arrival]
        }
        if {abs($arrival - $target) <= $tolerance} {
            return $arrival
        }
    }

    # none within the tolerance: the latest feed that is not late stays, and
    # buffers in front of the branch's own make up the rest
    remove_branch $name $iterm
    set branch_net [clock_leaf $name [lindex $best 1 0] $::clock_branch_buffer $location]
    $iterm connect $branch_net
    detailed_placement
    estimate_parasitics -placement
    set arrival [arrival_at $pin slow]
    set added 0
    while {$arrival < $target - $tolerance && $added < $::clock_branch_most_delays} {
        set delay_buffer [insert_buffer -buffer_cell $::clock_delay_buffer -load_pins [get_pins ${name}_buffer/A] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name ${name}_delay -net_name ${name}_delay_net]
        [[[$block findInst ${name}_buffer] findITerm A] getNet] setSigType CLOCK
        detailed_placement
        estimate_parasitics -placement
        set arrival [arrival_at $pin slow]
        incr added
    }
    puts [format "%s: %.1f ps at the slow corner with %d buffers added, aim %.1f" $pin $arrival $added $target]
    return $arrival
}

# the shift of each group's mean arrival on the global routes, against the
# estimate's
proc routed_shifts {groups} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
    set routed [dict map {name pins} $groups {mean_arrival $pins slow}]
    estimate_parasitics -placement
    return [dict map {name pins} $groups {expr {[dict get $routed $name] - [mean_arrival $pins slow]}}]
}

# the top's registers of clk, without the macros and clock gates
set register_clock_pins {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend register_clock_pins $name
    }
}

source [file dirname [info script]]/facing.tcl
set macro_name [$macro getName]
set facing_clock_pins [facing_clock_pins $macro]
puts "hub registers facing the macro: [llength $facing_clock_pins]"

# the slices' clock pins
# A slice's own registers come its insertion delay after its clock pin, so
# the pin is clocked that much before the top's registers. The branch buffer
# stands in the strip below the pin's column and its wire climbs on M7. The
# branches load the tree nets that feed them and so delay the registers
# below, so the registers are measured and the branches chosen a second time.
set slice_insertion [slice_insertion_of [lindex [lsearch -all -inline [dict get $corner_lib_files SS] *amc_slice_*] 0]]
set strip_top [tcl::mathfunc::min {*}[lmap inst $slices {expr {[[$inst getBBox] yMin]}}]]
foreach pass {1 2} {
    set register_arrival [mean_arrival $register_clock_pins slow]
    puts [format "pass %d: registers of clk: %d, mean arrival %.1f ps at the slow corner" $pass \
        [llength $register_clock_pins] $register_arrival]
    foreach inst $slices {
        set iterm [$inst findITerm clk]
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set location [list $pin_x [expr {round($strip_top - $clock_branch_strip_gap * $dbu)}]]
        clock_branch [$inst getName]_clock $iterm $location [expr {$register_arrival - $slice_insertion}]
    }
}

# the macro's clock pin, the lead before the facing registers
# A lead made of cells is about 0.55 times as long at the fast corner as at the
# slow one, so a lead within 30 to 60 ps at both corners needs 55 to 60 ps at
# the slow one. A lead taken from the clock input of the facing registers'
# busiest gate came to 0.51 times, since the branch's own buffers of threshold
# R outweighed the gate and leaf buffers that they were set against. Fed from
# a net higher up the tree, the facing registers' side holds the tree's
# buffers of threshold L and their wires, which scale 0.58 to 0.66 times, and
# the branch's longer chain of threshold R scales 0.51 to 0.54 times, so the
# fast lead rises towards the slow one. The feeds are the busiest gate's clock
# net and the nets above it; each chain is measured at both corners.
proc facing_gate_feeds {facing_pins} {
    set block [ord::get_db_block]
    set counts [dict create]
    foreach pin $facing_pins {
        set gate [clock_gate_of $pin]
        if {$gate ne ""} {
            dict incr counts [$gate getName]
        }
    }
    set busiest [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    set net [[[$block findInst $busiest] findITerm CLK] getNet]
    set feeds [list $net]
    while {[llength $feeds] < $::macro_feed_levels} {
        set driver [net_driver $net]
        if {$driver eq "" || [$driver findITerm A] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} {
            break
        }
        set net [[$driver findITerm A] getNet]
        lappend feeds $net
    }
    return $feeds
}

# the lead at each corner, and how far the farthest facing register lies
# from the macro's clock
proc macro_leads {pin facing_pins} {
    detailed_placement
    estimate_parasitics -placement
    set leads {}
    foreach corner {slow fast} {
        set arrivals [lmap facing $facing_pins {arrival_at $facing $corner}]
        set macro_arrival [arrival_at $pin $corner]
        set lead [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $macro_arrival}]
        set apart [expr {max([tcl::mathfunc::max {*}$arrivals] - $macro_arrival, $macro_arrival - [tcl::mathfunc::min {*}$arrivals])}]
        lappend leads [list $lead $apart]
    }
    return $leads
}

# the least distance of the leads from the window's edges, and of the
# farthest facing register from the window's bound
proc lead_margin {leads} {
    set margin 1000.0
    foreach entry $leads {
        lassign $entry lead apart
        set margin [expr {min($margin, $lead - $::macro_lead_window_min, $::macro_lead_window_max - $lead,
            $::macro_window - $apart)}]
    }
    return $margin
}

# A chain is the branch buffer's master and those of the delay buffers ahead
# of it. The delay buffers stand beside the feed's driver, so the feed net
# takes one pin and the wire to the macro hangs on the chain: a branch that
# loaded the feed with that wire delayed the gate below it by 70 ps. Each feed
# and chain is measured until one keeps the set margin, and the best by margin
# is kept; one delay buffer moves the lead by 20 to 60 ps at the slow corner,
# so the chains mix sizes.
proc build_macro_chain {name iterm location feed chain} {
    global block dbu
    remove_branch $name $iterm
    set branch_net [clock_leaf $name $feed [lindex $chain 0] $location]
    $iterm connect $branch_net
    set driver [net_driver $feed]
    lassign [expr {$driver eq "" ? $location : [$driver getLocation]}] x y
    foreach master [lrange $chain 1 end] {
        insert_buffer -buffer_cell $master -load_pins [get_pins ${name}_buffer/A] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name ${name}_delay -net_name ${name}_delay_net
        [[[$block findInst ${name}_buffer] findITerm A] getNet] setSigType CLOCK
    }
}

proc macro_branch {name iterm location feeds facing_pins} {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set best ""
    foreach feed $feeds {
        foreach chain $::macro_branch_chains {
            build_macro_chain $name $iterm $location $feed $chain
            set leads [macro_leads $pin $facing_pins]
            set margin [lead_margin $leads]
            puts [format "%s from %s through {%s}: lead %.1f ps slow (%.1f apart), %.1f ps fast (%.1f apart)" \
                $pin [$feed getName] $chain {*}[concat {*}$leads]]
            if {$best eq "" || $margin > [lindex $best 0]} {
                set best [list $margin $feed $chain $leads]
            }
            if {$margin >= $::macro_lead_margin} {
                break
            }
        }
        if {[lindex $best 0] >= $::macro_lead_margin} {
            break
        }
    }
    lassign $best margin feed chain leads
    build_macro_chain $name $iterm $location $feed $chain
    macro_leads $pin $facing_pins
    puts [format "%s: from %s through {%s}, lead %.1f ps slow (%.1f apart), %.1f ps fast (%.1f apart), margin %.1f" \
        $pin [$feed getName] $chain {*}[concat {*}$leads] $margin]
    return $leads
}

# The clock wires come out longer on the global routes than the estimate
# takes them, the registers' more than the branches'. Each slice's branch is
# chosen again with its aim moved by the difference that the routes show.
set groups [dict create registers $register_clock_pins]
foreach inst $slices {
    dict set groups [$inst getName] [list [$inst getName]/clk]
}
set shifts [routed_shifts $groups]
puts "shifts on the global routes against the estimate: $shifts"
set register_arrival [mean_arrival $register_clock_pins slow]
foreach inst $slices {
    set iterm [$inst findITerm clk]
    set box [$iterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {round($strip_top - $clock_branch_strip_gap * $dbu)}]]
    clock_branch [$inst getName]_clock $iterm $location [expr {$register_arrival - $slice_insertion \
        + [dict get $shifts registers] - [dict get $shifts [$inst getName]]}]
}
# facing registers by clock gate
# The tree builder balances the gates' branches only coarsely, and the
# registers that take the macro's outputs came 44 ps after those that drive
# its inputs, each group within 12 ps. Such a spread leaves no room for a lead
# of 30 ps at the fast corner inside the 80 ps window at the slow one. The
# earlier groups are delayed to the latest one's mean: delay buffers go in
# front of a gate's clock pin, or of each register's own for registers with no
# gate. This follows the slices' branches, which load the tree nets.
proc clock_gate_of {pin} {
    set block [ord::get_db_block]
    set net [[[$block findInst [file dirname $pin]] findITerm CLK] getNet]
    for {set hop 0} {$hop < 20} {incr hop} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc facing_groups {facing_pins} {
    set groups [dict create]
    foreach pin $facing_pins {
        set gate [clock_gate_of $pin]
        dict lappend groups [expr {$gate eq "" ? "ungated" : [$gate getName]}] $pin
    }
    return $groups
}

# delay buffers in front of the load pins, one a pin at a time, of the
# master whose delay is nearest the gap left
proc delay_clock_pins {name load_pins group_pins target} {
    global block dbu
    set added 0
    set index 0
    while {$added < $::facing_most_delays} {
        set gap [expr {$target - [mean_arrival $group_pins slow]}]
        if {$gap <= $::facing_gate_tolerance} {
            break
        }
        set master [lindex [lsort -real -index 1 [lmap entry $::facing_delay_masters {
            list [lindex $entry 0] [expr {abs([lindex $entry 1] - $gap)}]
        }]] 0 0]
        set step {}
        foreach pin $load_pins {
            set iterm [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
            lassign [$iterm getAvgXY] found x y
            set buffer_name ${name}_delay_$index
            set buffer [insert_buffer -buffer_cell $master -load_pins [get_pins $pin] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name $buffer_name -net_name ${buffer_name}_net]
            lappend step [$block findInst [get_full_name $buffer]]
            [$iterm getNet] setSigType CLOCK
            incr index
        }
        detailed_placement
        estimate_parasitics -placement
        incr added

        # past the aim: the step's master that lands nearest it
        if {[mean_arrival $group_pins slow] > $target + $::facing_gate_tolerance} {
            set best ""
            foreach entry $::facing_delay_masters {
                foreach inst $step {
                    $inst swapMaster [[ord::get_db] findMaster [lindex $entry 0]]
                }
                estimate_parasitics -placement
                set miss [expr {abs([mean_arrival $group_pins slow] - $target)}]
                if {$best eq "" || $miss < [lindex $best 0]} {
                    set best [list $miss [lindex $entry 0]]
                }
            }
            foreach inst $step {
                $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
            }
            detailed_placement
            estimate_parasitics -placement
            break
        }
    }
    return $added
}

set facing_by_gate [facing_groups $facing_clock_pins]
set group_means [dict map {gate pins} $facing_by_gate {mean_arrival $pins slow}]
set latest_mean [tcl::mathfunc::max {*}[dict values $group_means]]
set gate_index 0
dict for {gate mean} $group_means {
    set pins [dict get $facing_by_gate $gate]
    if {$latest_mean - $mean > $facing_gate_tolerance} {
        set load_pins [expr {$gate eq "ungated" ? $pins : [list $gate/CLK]}]
        set added [delay_clock_pins facing_${gate_index} $load_pins $pins $latest_mean]
        incr gate_index
    } else {
        set added 0
    }
    puts [format "facing registers under %s: %d, mean %.1f ps at the slow corner, %.1f ps with %d delays (aim %.1f)" \
        $gate [llength $pins] $mean [mean_arrival $pins slow] $added $latest_mean]
}

# The macro's branch is chosen on the estimate. Aimed by the global routes'
# shift, it came 19 ps off the routed lead, against 5 ps on the estimate; the
# ECO stage trims it on the extracted wires.
lassign [$macro_clock getAvgXY] found macro_x macro_y
set macro_location [list [expr {round($macro_x)}] [expr {round($macro_y + ($macro_halo + 0.5) * $dbu)}]]
set macro_feeds [facing_gate_feeds $facing_clock_pins]
macro_branch macro_clock $macro_clock $macro_location $macro_feeds $facing_clock_pins

global_connect
detailed_placement

# port budgets follow the tree
set clock_tree_built 1
source [file dirname [info script]]/../read_constraints.tcl
estimate_parasitics -placement

# setup at the slow corner, hold at both
# The delay cells are freed for the hold repair alone, which the budgets of
# the input ports need at their first registers; freed for setup as well, the
# repair strung them as repeaters along the corridor, 40 to 70 ps a cell.
repair_timing -setup -setup_margin $cts_setup_margin
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_delay_cells]
detailed_placement
check_placement

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def

# clock figures: the macro's lead over the facing registers, and the latest
# register of a slice as its clock pin plus the slice's own insertion
set clock_file [open $build_dir/reports/cts.clock_window.rpt w]
foreach corner {slow fast} {
    set corner_name [dict get {slow SS fast FF} $corner]
    set facing_mean [mean_arrival $facing_clock_pins $corner]
    set macro_arrival [arrival_at $macro_name/clk $corner]
    set lead [expr {$facing_mean - $macro_arrival}]
    dict set macro_lead $corner $lead
    puts $clock_file [format "%s: macro clock %.1f ps, facing registers (%d) mean %.1f ps, lead %.1f ps (window %.0f to %.0f)" \
        $corner $macro_arrival [llength $facing_clock_pins] $facing_mean $lead $macro_lead_window_min $macro_lead_window_max]
    dict for {gate pins} $facing_by_gate {
        set arrivals [lmap pin $pins {arrival_at $pin $corner}]
        puts $clock_file [format "%s: facing registers under %s (%d) %.1f to %.1f ps" $corner $gate [llength $pins] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
    set register_arrivals [lmap pin $register_clock_pins {arrival_at $pin $corner}]
    set latest [tcl::mathfunc::max {*}$register_arrivals]
    puts $clock_file [format "%s: top registers of clk (%d) mean %.1f ps, least %.1f ps, most %.1f ps" $corner \
        [llength $register_arrivals] [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}] \
        [tcl::mathfunc::min {*}$register_arrivals] $latest]
    set slice_lib [lindex [lsearch -all -inline [dict get $corner_lib_files $corner_name] *amc_slice_*] 0]
    foreach inst $slices {
        set arrival [arrival_at [$inst getName]/clk $corner]
        set slice_latest [expr {$arrival + [slice_insertion_of $slice_lib max]}]
        set latest [expr {max($latest, $slice_latest)}]
        puts $clock_file [format "%s: %s/clk %.1f ps, its latest register %.1f ps" $corner [$inst getName] $arrival $slice_latest]
    }
    dict set insertion $corner $latest
}
close $clock_file

set stage cts
set cells_placed 1
set parasitics_ready 1
source [file dirname [info script]]/../report_stage.tcl
set figures_file [open $report_base.figures a]
dict for {corner lead} $macro_lead {
    puts $figures_file "macro_clock_lead_${corner}_ps [format %.1f $lead]"
    puts $figures_file "insertion_${corner}_ps [format %.1f [dict get $insertion $corner]]"
}
close $figures_file

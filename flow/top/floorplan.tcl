source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/../read_design.tcl

# synthesized netlist
read_design $env(FLOW_NETLIST)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc snap {value grid {origin 0.0} {mode round}} {
    set steps [expr {($value - $origin) / $grid}]
    if {abs($steps - round($steps)) < 1e-6} {
        set steps [expr {round($steps)}]
    }
    return [expr {round(($origin + [tcl::mathfunc::$mode $steps] * $grid) * 1000) / 1000.0}]
}

proc instances_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# slices by the port that their request link serves
set slices [dict create]
foreach inst [instances_of $block $slice_master] {
    set net [[$inst findITerm req_valid] getNet]
    foreach bterm [$net getBTerms] {
        if {[regexp {^req(\d)_valid$} [$bterm getName] -> port]} {
            dict set slices $port $inst
        }
    }
}
if {[lsort [dict keys $slices]] ne {0 1 2 3}} {
    error "expected four slices on ports 0 to 3, found [dict keys $slices]"
}
set slice [$db findMaster $slice_master]
set slice_width [microns [$slice getWidth]]
set slice_height [microns [$slice getHeight]]

# spine strip
# under the east column the strip carries both pair streams, the shared return
# data and the control wires of all four slices, on M2, M4 and M6
set pair_wires 0
set return_wires 0
set control_wires 0
foreach mterm [$slice getMTerms] {
    set name [$mterm getName]
    if {[regexp {^bst_(valid|write|addr|data|mask)} $name]} {
        incr pair_wires
    } elseif {[regexp {^ret_data} $name]} {
        incr return_wires
    } elseif {[regexp {^(bst_want|bst_grant|ret_valid|ret_credit|evt_)} $name]} {
        incr control_wires
    }
}
set strip_wires [expr {2 * $pair_wires + $return_wires + 4 * $control_wires}]
set strip_needed [expr {$strip_wires / $usable_tracks_per_um}]

# outline
# the die is W x H = 2:1 with the north-east notch cut out; the wider of the
# west leg's width and the height of the column sets the size
set leg_needed [expr {$core_margin + 2 * $slice_width + $channel + $corridor}]
set height_needed [expr {$strip_needed + 2 * $slice_height + $channel + $north_margin}]
set die_height [expr {max($height_needed, $leg_needed / (1.0 - $notch_width_share) / $aspect)}]
set die_height [snap $die_height [expr {2 * $row_height}] 0.0 ceil]
set die_width [expr {$aspect * $die_height}]
set notch_x [expr {(1.0 - $notch_width_share) * $die_width}]
set notch_y [expr {(1.0 - $notch_height_share) * $die_height}]
set m $core_margin
set die_outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_outline [list $m $m [expr {$die_width - $m}] $m [expr {$die_width - $m}] [expr {$notch_y - $m}] \
    [expr {$notch_x - $m}] [expr {$notch_y - $m}] [expr {$notch_x - $m}] [expr {$die_height - $m}] $m [expr {$die_height - $m}]]
initialize_floorplan -die_area $die_outline -core_area $core_outline -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# slices
# a block's pins must land on the top's tracks of their layer, so a place is
# moved by whole sites or rows in one direction until its first pin on that
# layer does
proc on_track {master orientation value step direction layer} {
    lassign [dict get $::track_grid $layer] offset pitch
    set vertical [expr {[[[$::db getTech] findLayer $layer] getDirection] eq "VERTICAL"}]
    foreach mterm [$master getMTerms] {
        set pin [lindex [$mterm getMPins] 0]
        if {[$mterm getSigType] ne "SIGNAL" || [[[lindex [$pin getGeometry] 0] getTechLayer] getName] ne $layer} {
            continue
        }
        set box [$mterm getBBox]
        if {$vertical} {
            set position [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            if {$orientation eq "MY"} {
                set position [expr {[microns [$master getWidth]] - $position}]
            }
        } else {
            set position [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        for {set steps 0} {$steps < 64} {incr steps} {
            set place [expr {$value + $direction * $steps * $step}]
            set tracks [expr {($place + $position - $offset) / $pitch}]
            if {abs($tracks - round($tracks)) < 1e-6} {
                return [expr {round($place * 1000) / 1000.0}]
            }
        }
        error "no place near $value puts the pins of [$master getName] on $layer tracks"
    }
    return $value
}

# the rows of the column step down from the north margin, and the channels
# are whole rows and sites, so never wider than planned
set channel_x [snap $channel $site_width 0.0 floor]
set channel_y [snap $channel $row_height 0.0 floor]
set upper_y [snap [expr {$die_height - $north_margin - $slice_height}] $row_height $m floor]
set lower_y [snap [expr {$upper_y - $channel_y - $slice_height}] $row_height $m floor]

# the mirrored and the plain slice of a column differ in where their pins
# fall, so each is put on track by itself: the west column moves east and
# the east column west, which keeps both channels within their width
set east_x [snap [expr {$m + $slice_width + $channel_x}] $site_width $m floor]
set slice_places [dict create \
    0 [list [on_track $slice MY $m $site_width 1 $link_layer] $upper_y MY] \
    1 [list [on_track $slice R0 $m $site_width 1 $link_layer] $lower_y R0] \
    2 [list [on_track $slice MY $east_x $site_width -1 $link_layer] $lower_y MY] \
    3 [list [on_track $slice R0 $east_x $site_width -1 $link_layer] $upper_y R0]]
dict for {port place} $slice_places {
    lassign $place x y orientation
    place_macro -macro_name [[dict get $slices $port] getName] -location [list $x $y] -orientation $orientation -exact
}
set east_x [expr {max([lindex [dict get $slice_places 2] 0], [lindex [dict get $slice_places 3] 0])}]
set corridor_width [expr {$notch_x - $east_x - $slice_width}]
set strip_height $lower_y
if {$corridor_width < $corridor || $strip_height < $strip_needed} {
    error [format "outline too small: corridor %.2f um, strip %.2f of %.2f um" $corridor_width $strip_height $strip_needed]
}
puts [format "outline: die %.3f x %.3f um, notch from (%.3f, %.3f), strip %.2f um for %d wires (%.2f needed), corridor %.2f um, north margin %.2f um" \
    $die_width $die_height $notch_x $notch_y $strip_height $strip_wires $strip_needed $corridor_width \
    [expr {$die_height - $upper_y - $slice_height}]]

# only M7 of the top crosses a slice; the blockage stops short of the edge pins
set slice_layers {M1 M2 M3 M4 M5 M6}
set pin_clearance 0.3
foreach port [dict keys $slices] {
    set box [[dict get $slices $port] getBBox]
    foreach layer_name $slice_layers {
        odb::dbObstruction_create $block [[$db getTech] findLayer $layer_name] \
            [$box xMin] [expr {[$box yMin] + int($pin_clearance * $dbu)}] \
            [$box xMax] [expr {[$box yMax] - int($pin_clearance * $dbu)}]
    }
}

# controller and PHY macro
# on the south edge under the notch, centred, pins north; its pins lie on
# M5 and M7 tracks only when its origin is on the common 0.192 um grid
set macros [instances_of $block $macro_master]
if {[llength $macros] != 1} {
    error "expected one $macro_master, found [llength $macros]"
}
set macro [lindex $macros 0]
set macro_width [microns [[$macro getMaster] getWidth]]
set macro_height [microns [[$macro getMaster] getHeight]]
set macro_x [snap [expr {$notch_x + ($die_width - $notch_x - $macro_width) / 2}] $macro_grid]
set macro_y [snap $m $macro_grid 0.0 ceil]
place_macro -macro_name [$macro getName] -location [list $macro_x $macro_y] -orientation R0 -exact
set macro_top [expr {$macro_y + $macro_height}]

# the strip of M9 along the macro's south edge carries the bumps of its own
# supplies, so the top's grid stays off it
set macro_box [$macro getBBox]
odb::dbObstruction_create $block [[$db getTech] findLayer M9] [$macro_box xMin] [$macro_box yMin] \
    [$macro_box xMax] [expr {[$macro_box yMin] + int($macro_supply_strip * $dbu)}]

# return buffer
# each memory holds one 64-bit column of the burst and stands over that
# column's rd_data pins, with its own pins facing west towards the spine; the
# row leaves a band above the macro for the command and capture registers
set memories [instances_of $block $memory_master]
if {[llength $memories] != 8} {
    error "expected eight memories at the top, found [llength $memories]"
}
set memory [$db findMaster $memory_master]
set memory_width [microns [$memory getWidth]]
set memory_height [microns [$memory getHeight]]
# The band's horizontal tracks carry the write data east to the macro's pins
# and the captured read data west to the return registers: at 10.8 um the
# global routes ran 1 to 3 tracks over on 14 gcell edges where the band meets
# the first memory column (M4 270 of 292 tracks taken at x = 424 um), so it
# is ten rows taller.
set register_band 13.5
set memory_y [snap [expr {$macro_top + $macro_halo + $register_band}] $row_height $m ceil]
set memory_y [on_track $memory R0 $memory_y $row_height 1 M4]
foreach inst $memories {
    if {![regexp {columns\\?\[(\d+)\\?\]} [$inst getName] -> column]} {
        error "memory [$inst getName] names no column"
    }
    set sum 0.0
    for {set bit [expr {64 * $column}]} {$bit < 64 * ($column + 1)} {incr bit} {
        set box [[[$macro getMaster] findMTerm "rd_data\[$bit\]"] getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    }
    set center [expr {$macro_x + [microns $sum] / 64}]
    set x [snap [expr {$center - $memory_width / 2}] $site_width $m]
    place_macro -macro_name [$inst getName] -location [list $x $memory_y] -orientation R0 -exact
}

# rows
# the macro keeps 4 um and the memories 2 um free of cells
proc cut_rows_around {block area halo} {
    set margin [expr {int($halo * [$block getDbUnitsPerMicron])}]
    lassign $area keep_x0 keep_y0 keep_x1 keep_y1
    set keep_x0 [expr {$keep_x0 - $margin}]
    set keep_y0 [expr {$keep_y0 - $margin}]
    set keep_x1 [expr {$keep_x1 + $margin}]
    set keep_y1 [expr {$keep_y1 + $margin}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= $keep_y0 || [$row_box yMin] >= $keep_y1
                || [$row_box xMax] <= $keep_x0 || [$row_box xMin] >= $keep_x1} {
            continue
        }
        set site [$row getSite]
        set step [$row getSpacing]
        set name [$row getName]
        set orient [$row getOrient]
        set x0 [$row_box xMin]
        set x1 [$row_box xMax]
        set y [$row_box yMin]
        odb::dbRow_destroy $row
        set west_sites [expr {($keep_x0 - $x0) / $step}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL $west_sites $step
        }
        set east_start [expr {$x0 + int(ceil(double($keep_x1 - $x0) / $step)) * $step}]
        set east_sites [expr {($x1 - $east_start) / $step}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $step
        }
    }
}
proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
cut_rows_around $block [box_of $macro] $macro_halo
foreach inst $memories {
    cut_rows_around $block [box_of $inst] $memory_halo
}

# channels
# The middle channel takes no placed cells: repeaters there pull the spine
# and link wires along it, across only 12 um of tracks. The row channel keeps
# its rows for the buffers at the slice pins and for the repeaters of the
# wires that cross it, under soft blockages below; with only the rows next to
# the slice edges, repeaters found no site and were legalized across a slice
# into the strip, 100 to 200 um round.
foreach port {0 1 2 3} {
    lassign [box_of [dict get $slices $port]] slice_x0($port) slice_y0($port) slice_x1($port) slice_y1($port)
}
set west_end [expr {max($slice_x1(0), $slice_x1(1))}]
set east_start [expr {min($slice_x0(2), $slice_x0(3))}]
set east_end [expr {max($slice_x1(2), $slice_x1(3))}]
cut_rows_around $block [list $west_end $slice_y0(1) $east_start $slice_y1(0)] 0

# pins
# link pins sit in slice order along the north edge and down the notch's west
# edge; each group follows the order of its slice's pins, so the wires of one
# link do not cross on the way in
proc link_pins {block slice} {
    set found {}
    set box [$slice getBBox]
    set mirrored [expr {[$slice getOrient] eq "MY"}]
    set width [expr {[$box xMax] - [$box xMin]}]
    foreach iterm [$slice getITerms] {
        set mterm [$iterm getMTerm]
        if {![regexp {^(req|rsp)_} [$mterm getName]]} {
            continue
        }
        set pin_box [$mterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        if {$mirrored} {
            set x [expr {$width - $x}]
        }
        foreach bterm [[$iterm getNet] getBTerms] {
            lappend found [list [$bterm getName] [expr {[$box xMin] + $x}] [string range [$mterm getName] 0 2]]
        }
    }
    return [lsort -integer -index 1 $found]
}

proc track {value pitch offset} {
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc spread_north {pins x_from x_to layer} {
    lassign [dict get $::track_grid $layer] offset pitch
    set step [expr {($x_to - $x_from) / [llength $pins]}]
    set x [expr {$x_from + $step / 2}]
    foreach pin $pins {
        place_pin -pin_name [lindex $pin 0] -layer $layer -location [list [track $x $pitch $offset] $::die_height] \
            -force_to_die_boundary
        set x [expr {$x + $step}]
    }
}

# the links of a lower slice run down over the slice above it on M7, so
# their group takes the M7 tracks it needs at the east or west end of the
# upper slice's edge, and the upper slice's own group takes the rest
set m7_pitch [lindex [dict get $track_grid $over_slice_layer] 1]
foreach {upper lower} {0 1 3 2} {
    set upper_box [[dict get $slices $upper] getBBox]
    set x0 [expr {[microns [$upper_box xMin]] + $pin_edge_margin}]
    set x1 [expr {[microns [$upper_box xMax]] - $pin_edge_margin}]
    set lower_pins [link_pins $block [dict get $slices $lower]]
    set lower_width [expr {[llength $lower_pins] * $m7_pitch / $over_slice_track_share}]
    set upper_pins [link_pins $block [dict get $slices $upper]]
    if {$upper == 0} {
        spread_north $upper_pins $x0 [expr {$x1 - $lower_width}] $link_layer
        spread_north $lower_pins [expr {$x1 - $lower_width}] $x1 $over_slice_layer
    } else {
        spread_north $lower_pins $x0 [expr {$x0 + $lower_width}] $over_slice_layer
        set request_pins {}
        set return_pins {}
        foreach pin $upper_pins {
            if {[lindex $pin 2] eq "req"} {
                lappend request_pins $pin
            } else {
                lappend return_pins $pin
            }
        }
        spread_north $request_pins [expr {$x0 + $lower_width}] [expr {$notch_x - $pin_edge_margin}] $link_layer
    }
}

# slice 3's return link enters from the notch's west edge, from its north end
# down, the westmost slice pin first, each pin set back from the edge
set notch_pin_span 90.0
set notch_pin_depth 0.084
set step [expr {$notch_pin_span / [llength $return_pins]}]
set y [expr {$die_height - $pin_edge_margin - $step / 2}]
foreach pin $return_pins {
    place_pin -pin_name [lindex $pin 0] -layer $notch_layer \
        -location [list [expr {$notch_x - $notch_pin_setback - $notch_pin_depth / 2}] \
            [track $y {*}[lreverse [dict get $track_grid $notch_layer]]]] \
        -pin_size [list $notch_pin_depth 0.024]
    set y [expr {$y - $step}]
}

# west edge: the ring, clocks, resets and scan inputs, beside the spine
# strip, and the scan outputs of the west column's chains, whose slices lie
# within 100 um of it; east edge: the other scan outputs lowest, nearest the
# strip that their wires come along, then the ring outputs, which have two
# nanoseconds
proc bits {name width {first 0}} {
    set names {}
    for {set bit $first} {$bit < $first + $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

proc spread_side {names x y_from y_to layer} {
    lassign [dict get $::track_grid $layer] offset pitch
    set step [expr {($y_to - $y_from) / [llength $names]}]
    set y [expr {$y_from + $step / 2}]
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x [track $y $pitch $offset]] -force_to_die_boundary
        set y [expr {$y + $step}]
    }
}

set west_pins [concat [bits ring_in_data 48] ring_in_valid ring_rst_n ring_clk clk rst_n scan_mode scan_en [bits scan_in 8 4] \
    [bits scan_in 4 16] [bits scan_out 4 4]]
spread_side $west_pins 0 [expr {$m + $pin_edge_margin}] [expr {$strip_height - $pin_edge_margin}] $side_layer

# the chains of the upper slices start and end on their south edges in the
# row channel, so their scan inputs and slice 0's scan outputs sit beside that
# channel and their wires run straight along it, where repeaters can stand,
# instead of over a lower slice on M7 and along the strip
spread_side [concat [bits scan_in 4] [bits scan_in 4 12] [bits scan_out 4]] 0 [microns $slice_y1(1)] [microns $slice_y0(0)] $side_layer
set east_pins [concat [bits scan_out 12 8] ring_out_valid [bits ring_out_data 48]]
spread_side $east_pins $die_width [expr {$macro_top + $macro_halo}] [expr {$notch_y - $pin_edge_margin}] $side_layer

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "ports without a place in the pin plan: $unplaced"
}

# taps and ties
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $slice_halo -halo_width_y $slice_halo
set tie_ports {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^TIE(HI|LO)} $name -> kind]} {
        dict set tie_ports $name/[expr {$kind eq "HI" ? "H" : "L"}] 1
    }
}
foreach tie_port [dict keys $tie_ports] {
    repair_tie_fanout -separation $tie_separation $tie_port
}

# buffers at the slice pins
# a slice drives and takes only a short wire, so a spine or link wire that
# crosses the other slice of its column gets a buffer at its end; the
# buffers are fixed, and each takes the free site nearest its pin in the
# rows closest to the edge
proc row_intervals {block rows} {
    set taken [dict create]
    foreach row $rows {
        dict set taken [$row getName] {}
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach row $rows {
            set row_box [$row getBBox]
            if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]
                    && [$box xMax] > [$row_box xMin] && [$box xMin] < [$row_box xMax]} {
                dict lappend taken [$row getName] [list [$box xMin] [$box xMax]]
            }
        }
    }
    return $taken
}

proc buffer_pins {block slice edge kind master rows skip} {
    set db [ord::get_db]
    set buffer_master [$db findMaster $master]
    set width [$buffer_master getWidth]
    set taken [row_intervals $block $rows]
    set pins {}
    foreach iterm [$slice getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"
                || [lsearch -exact $::clock_ports [lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0]] >= 0} {
            continue
        }
        if {($kind eq "output" && ![$iterm isOutputSignal]) || ($kind eq "input" && ![$iterm isInputSignal])} {
            continue
        }
        if {$skip ne "" && [regexp $skip [[$iterm getMTerm] getName]]} {
            continue
        }
        set box [$iterm getBBox]
        set slice_box [$slice getBBox]
        set on_edge [expr {$edge eq "south" ? [$box yMin] == [$slice_box yMin] : [$box yMax] == [$slice_box yMax]}]
        if {$on_edge} {
            lappend pins [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
    }
    set count 0
    foreach pin [lsort -integer -index 1 $pins] {
        lassign $pin iterm target
        set best {}
        foreach row $rows {
            set row_box [$row getBBox]
            set step [$row getSpacing]
            set x [expr {[$row_box xMin] + int(round(double($target - $width / 2 - [$row_box xMin]) / $step)) * $step}]
            set moved 1
            while {$moved} {
                set moved 0
                foreach interval [dict get $taken [$row getName]] {
                    if {$x < [lindex $interval 1] && $x + $width > [lindex $interval 0]} {
                        set x [expr {[$row_box xMin] + int(ceil(double([lindex $interval 1] - [$row_box xMin]) / $step)) * $step}]
                        set moved 1
                    }
                }
            }
            if {$x + $width > [$row_box xMax]} {
                continue
            }
            set distance [expr {abs($x + $width / 2 - $target)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $row $x]
            }
        }
        if {$best eq ""} {
            error "no room for a buffer at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        lassign $best distance row x
        set net [$iterm getNet]
        set name "pin_buffer_[$slice getName]_[regsub -all {[^A-Za-z0-9_]} [[$iterm getMTerm] getName] {_}]"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set pin_net [odb::dbNet_create $block [string map {pin_buffer_ pin_net_} $name]]
        $iterm disconnect
        $iterm connect $pin_net
        set pin_side [expr {$kind eq "output" ? "A" : "Y"}]
        set net_side [expr {$kind eq "output" ? "Y" : "A"}]
        [$buffer findITerm $pin_side] connect $pin_net
        [$buffer findITerm $net_side] connect $net
        $buffer setOrient [$row getOrient]
        $buffer setLocation $x [[$row getBBox] yMin]
        $buffer setPlacementStatus FIRM
        dict lappend taken [$row getName] [list $x [expr {$x + $width}]]
        incr count
    }
    return $count
}

# the rows beside a slice edge, nearest first
proc rows_beside {block x0 x1 y_edge direction count} {
    set found {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1} {
            continue
        }
        set gap [expr {$direction > 0 ? [$box yMin] - $y_edge : $y_edge - [$box yMax]}]
        if {$gap >= 0} {
            lappend found [list $row $gap]
        }
    }
    set rows {}
    foreach entry [lrange [lsort -integer -index 1 $found] 0 [expr {$count - 1}]] {
        lappend rows [lindex $entry 0]
    }
    return $rows
}

# outputs that cross the other slice of the column get their buffer in the
# row channel beside the pin; the spine inputs of an upper slice, the return
# bus above all, get theirs in the strip below the lower slice, so that each
# branch climbs straight over the lower slice on M7 and the shared nets stay
# in the strip instead of running along the row channel. The scan inputs of
# an upper slice come along the row channel from the west edge and keep no
# buffer in the strip.
set pin_buffers 0
foreach {port edge kind beside direction skip} {0 south output 0 -1 {} 3 south output 3 -1 {} 1 north output 1 1 {}
        2 north output 2 1 {} 0 south input 1 -1 {^scan_in} 3 south input 2 -1 {^scan_in}} {
    set slice_inst [dict get $slices $port]
    set slice_box [$slice_inst getBBox]
    set beside_box [[dict get $slices $beside] getBBox]
    set edge_y [expr {$direction < 0 ? [$beside_box yMin] : [$beside_box yMax]}]
    set rows [rows_beside $block [$slice_box xMin] [$slice_box xMax] $edge_y $direction $pin_buffer_rows]
    incr pin_buffers [buffer_pins $block $slice_inst $edge $kind $pin_buffer $rows $skip]
}
puts "buffers at slice pins: $pin_buffers"

# Every site of the channel rows that the buffers and taps leave free is
# blocked. The ten rows next to each slice edge get soft blockages, which keep
# the placer's logic out and let the repairs put repeaters there; with hard
# blockages only, the repeaters of wires along or across the channel went to
# the strip or the north margin, up to 300 um round. The rows between them
# get hard ones: with repeaters across the whole channel, the global routes
# missed by 159 ps against 16 ps, and the detailed router left 12,953
# violations after five iterations.
set blockages 0
set repeater_band [expr {int(($slice_halo + $repeater_rows * $row_height) * $dbu)}]
foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $slice_y1(1) || [$row_box yMax] > $slice_y0(0)} {
        continue
    }
    set taken [lsort -integer -index 0 [dict get [row_intervals $block [list $row]] [$row getName]]]
    set x [$row_box xMin]
    set near_edge [expr {[$row_box yMin] < $slice_y1(1) + $repeater_band || [$row_box yMax] > $slice_y0(0) - $repeater_band}]
    foreach interval [concat $taken [list [list [$row_box xMax] [$row_box xMax]]]] {
        if {[lindex $interval 0] > $x} {
            set region [list [microns $x] [microns [$row_box yMin]] [microns [lindex $interval 0]] [microns [$row_box yMax]]]
            if {$near_edge} {
                create_blockage -soft -region $region
            } else {
                create_blockage -region $region
            }
            incr blockages
        }
        set x [expr {max($x, [lindex $interval 1])}]
    }
}
puts "soft blockages in the row channel: $blockages"

# column registers and ring node
# Each column's pair stage and return bus register stand in the strip under
# it. The slices leave the top 200 ps from their burst pins and 300 ps to
# their return pins, while the hub's side of both registers has the whole
# cycle; placed freely, both were drawn 100 to 150 um towards the hub. The
# ring node stands in the strip below the west column, between its input
# ports and the arbiter: placed freely, 735 of its registers went to the
# north margin and 226 to the corridor, and the clock tree climbed over the
# slices on M7 to reach them. The rest of the strip stays free for the hub's
# logic that faces the slices, since the placer keeps other cells out of a
# region.
set strip_top [expr {min($slice_y0(1), $slice_y0(2))}]
set core_edge [expr {int($m * $dbu)}]
set band_bottom [expr {$strip_top - int($column_band * $dbu)}]
foreach {area x0 y0 x1 y1 modules} [list west $core_edge $band_bottom $west_end $strip_top {u_pair_west u_return_west} \
        east $east_start $band_bottom $east_end $strip_top {u_pair_east u_return_east} \
        ring $core_edge $core_edge $west_end $band_bottom {u_ring}] {
    set region [odb::dbRegion_create $block ${area}_region]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region ${area}_region]
    set members 0
    foreach inst [$block getInsts] {
        if {[lsearch -exact $modules [lindex [split [$inst getName] .] 0]] >= 0} {
            $group addInst $inst
            incr members
        }
    }
    puts "$area region: $members cells"
}

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails in the top's rows, M7 straps down to them and to the slices' M6
# straps, and the M8 and M9 mesh that the bumps feed
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# the centre lines of the slice columns, where the M9 columns below stand
set core_x0 [microns [[$block getCoreArea] xMin]]
set slice_centers {}
foreach port [dict keys $slices] {
    set box [[dict get $slices $port] getBBox]
    lappend slice_centers [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set column_centers {}
set members {}
foreach x [lsort -real $slice_centers] {
    if {[llength $members] > 0 && $x - [lindex $members end] > 1.0} {
        lappend column_centers [expr {[tcl::mathop::+ {*}$members] / [llength $members]}]
        set members {}
    }
    lappend members $x
}
lappend column_centers [expr {[tcl::mathop::+ {*}$members] / [llength $members]}]
add_pdn_stripe -grid core -layer M7 -width $strap_width_m7 -pitch $strap_pitch_m7 -offset 2.0

# Each slice takes its supply at the middle of its M6 straps, so a VDD and VSS
# pair of M7 straps at the least spacing runs on each slice column's centre
# line. Pairs at the array's pitch over the whole die stalled the router at
# 15,000 shorts on M7 over the slices.
set column_span [expr {[lindex $column_centers end] - [lindex $column_centers 0]}]
set pair_offset [expr {[lindex $column_centers 0] - $core_x0 - ($strap_width_m7 + $strap_spacing_m7) / 2}]
add_pdn_stripe -grid core -layer M7 -width $strap_width_m7 -spacing $strap_spacing_m7 -pitch $column_span \
    -offset $pair_offset -number_of_straps [llength $column_centers]
add_pdn_stripe -grid core -layer M8 -width $strap_width_m8 -spacing [expr {$strap_pitch_m8 / 2 - $strap_width_m8}] \
    -pitch $strap_pitch_m8 -offset 1.0
# the M9 columns are shifted so that a VDD column runs along the macro's centre
# line, where the solver joins the macro's M8 bars; fed anywhere else, the bars
# carry all of the macro's current sideways
set macro_center [expr {$macro_x + $macro_width / 2}]
set m9_offset [expr {fmod($macro_center - $bump_pitch / 2 - $core_x0 - 10.0, $bump_pitch) + 10.0}]
add_pdn_stripe -grid core -layer M9 -width $strap_width_m9 -pitch $bump_pitch \
    -spacing [expr {$bump_pitch / 2 - $strap_width_m9}] -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# each slice's M6 straps take vias from the M7 straps that cross it
define_pdn_grid -name slice -macro -cells [list $slice_master] -grid_over_boundary
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

# the memories' M4 supply bars reach the M8 straps through M5 and M7 straps
# of their own, since a memory is narrower than the core's M7 pitch
define_pdn_grid -name memory -macro -cells [list $memory_master] -grid_over_boundary \
    -halo [list $memory_halo $memory_halo $memory_halo $memory_halo]
add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.6
add_pdn_stripe -grid memory -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_stripe -grid memory -layer M7 -width $strap_width_m7 -pitch 4.0 -offset 1.0
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}
add_pdn_connect -grid memory -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid memory -layers {M7 M8}

# the macro's M8 supply pins take vias from the M9 straps above them
define_pdn_grid -name phy -macro -cells [list $macro_master] -grid_over_boundary
add_pdn_connect -grid phy -layers {M8 M9} -cut_pitch 0.114
pdngen

source [file dirname [info script]]/../power_vias.tcl
trim_even_via_pads $block M4

# The centre pairs stop at the strip. Through the strip their via stacks down
# to every rail closed the horizontal layers, and the router left 44 shorts
# along the two centre lines there.
set pair_half [expr {int(($strap_width_m7 + $strap_spacing_m7 / 2) * $dbu) + 1}]
set pair_bottom [tcl::mathfunc::min {*}[lmap inst [dict values $slices] {[$inst getBBox] yMin}]]
set clipped 0
foreach center $column_centers {
    set c [expr {int(round($center * $dbu))}]
    foreach net_name {VDD VSS} {
        set swire [lindex [[$block findNet $net_name] getSWires] 0]
        foreach box [$swire getWires] {
            if {abs(([$box xMin] + [$box xMax]) / 2 - $c) > $pair_half || [$box yMin] >= $pair_bottom} {
                continue
            }
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
                if {[$box yMax] > $pair_bottom} {
                    odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] $pair_bottom [$box xMax] [$box yMax] STRIPE
                }
            }
            odb::dbSBox_destroy $box
            incr clipped
        }
    }
}
puts "centre pair shapes cut back above the strip: $clipped"

# The core's M7 straps that reach the macro's north edge start 2 um above it,
# since there they shorted the macro's M7 pins, and their vias there go too.
set macro_box [$macro getBBox]
set clear_top [expr {[$macro_box yMax] + int($macro_strap_clearance * $dbu)}]
set trimmed 0
foreach net_name {VDD VSS} {
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    foreach box [$swire getWires] {
        if {[$box xMax] <= [$macro_box xMin] || [$box xMin] >= [$macro_box xMax]
                || [$box yMin] >= $clear_top || [$box yMax] <= [$macro_box yMax]} {
            continue
        }
        if {[$box isVia]} {
            if {[$box getBlockVia] ne "" && [[[$box getBlockVia] getBottomLayer] getName] eq "M7"} {
                odb::dbSBox_destroy $box
                incr trimmed
            }
            continue
        }
        if {[[$box getTechLayer] getName] ne "M7"} {
            continue
        }
        if {[$box yMax] > $clear_top} {
            odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] $clear_top [$box xMax] [$box yMax] STRIPE
        }
        odb::dbSBox_destroy $box
        incr trimmed
    }
}
puts "M7 strap ends and vias cut back at the macro: $trimmed"

# A pair of short VSS straps flanks the VDD column on the macro's centre line
# and takes the same vias to the VSS bars, so that VSS too reaches the bars
# next to their middle. The straps keep the spacing that long M9 wires need.
set vss_wire [lindex [[$block findNet VSS] getSWires] 0]
set bar_via ""
foreach box [$vss_wire getWires] {
    if {[$box isVia] && [$box getBlockVia] ne "" && [[[$box getBlockVia] getBottomLayer] getName] eq "M8"
            && [[[$box getBlockVia] getTopLayer] getName] eq "M9" && [$box yMax] - [$box yMin] > int($strap_width_m8 * $dbu)} {
        set bar_via [$box getBlockVia]
        break
    }
}
if {$bar_via eq ""} {
    error "no M8 to M9 via of VSS to copy over the macro"
}
set center_dbu [expr {int(round($macro_center * $dbu))}]
set pair_y0 -1
foreach box [[lindex [[$block findNet VDD] getSWires] 0] getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box xMin] < $center_dbu && [$box xMax] > $center_dbu} {
        set pair_y0 [$box yMin]
    }
}
if {$pair_y0 < 0} {
    error "no VDD column on the macro's centre line"
}
set half_width [expr {int($strap_width_m9 * $dbu / 2)}]
set pair_offset [expr {int(($strap_width_m9 + $m9_long_spacing) * $dbu)}]
set macro_transform [$macro getTransform]
foreach x [list [expr {$center_dbu - $pair_offset}] [expr {$center_dbu + $pair_offset}]] {
    odb::dbSBox_create $vss_wire [[$db getTech] findLayer M9] [expr {$x - $half_width}] $pair_y0 \
        [expr {$x + $half_width}] [[$macro getBBox] yMax] STRIPE
    foreach mpin [[[$macro getMaster] findMTerm VSS] getMPins] {
        foreach geometry [$mpin getGeometry] {
            set bar [$geometry getBox]
            $macro_transform apply $bar
            odb::dbSBox_create $vss_wire $bar_via $x [expr {([$bar yMin] + [$bar yMax]) / 2}] STRIPE
        }
    }
}

# A VDD column runs on each slice column's centre line with a VSS pair beside
# it, over the whole height of the array's straps, and takes vias to every M8
# strap of its net. Array straps give way where they come closer than the long
# wire spacing or where their sites would stand closer than half the bump
# pitch to the column's own sites in the same row.
set m9_layer [[$db getTech] findLayer M9]
set strap_via ""
foreach box [[lindex [[$block findNet VDD] getSWires] 0] getWires] {
    if {[$box isVia] && [$box getBlockVia] ne "" && [[[$box getBlockVia] getBottomLayer] getName] eq "M8"
            && [$box yMax] - [$box yMin] == int($strap_width_m8 * $dbu)} {
        set strap_via [$box getBlockVia]
        break
    }
}
if {$strap_via eq ""} {
    error "no M8 to M9 via of the core straps to copy"
}
set column_width [expr {int($slice_column_width_m9 * $dbu)}]
set strap_width [expr {int($strap_width_m9 * $dbu)}]
set spacing [expr {int($m9_long_spacing * $dbu)}]
set pair_offset [expr {$column_width / 2 + $spacing + $strap_width / 2}]
set reach [expr {$pair_offset + $strap_width / 2 + $spacing}]
set site_clearance [expr {int($bump_pitch / 2 * $dbu)}]
set pair_straps {}
foreach center $column_centers {
    set c [expr {int(round($center * $dbu))}]
    set y0 -1
    set y1 -1
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set swire [lindex [$net getSWires] 0]
        set removed {}
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            if {$y0 < 0 || [$box yMax] - [$box yMin] > $y1 - $y0} {
                set y0 [$box yMin]
                set y1 [$box yMax]
            }
            if {([$box xMax] > $c - $reach && [$box xMin] < $c + $reach)
                    || abs(([$box xMin] + [$box xMax]) / 2 - $c) < $site_clearance} {
                lappend removed [list [$box xMin] [$box xMax]]
                odb::dbSBox_destroy $box
            }
        }
        foreach port [$net getBTerms] {
            foreach pin [$port getBPins] {
                set kept {}
                foreach pin_box [$pin getBoxes] {
                    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
                    set keep 1
                    foreach span $removed {
                        if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
                            set keep 0
                        }
                    }
                    if {$keep} {
                        lappend kept [list [$pin_box getTechLayer] [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
                    }
                }
                if {[llength $kept] < [llength [$pin getBoxes]]} {
                    odb::dbBPin_destroy $pin
                    set pin [odb::dbBPin_create $port]
                    foreach box $kept {
                        odb::dbBox_create $pin {*}$box
                    }
                    $pin setPlacementStatus FIRM
                }
            }
        }
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "" || [[[$box getBlockVia] getTopLayer] getName] ne "M9"} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            foreach span $removed {
                if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
                    odb::dbSBox_destroy $box
                    break
                }
            }
        }
    }
    foreach {net_name x width} [list VDD $c $column_width VSS [expr {$c - $pair_offset}] $strap_width \
            VSS [expr {$c + $pair_offset}] $strap_width] {
        set net [$block findNet $net_name]
        set swire [lindex [$net getSWires] 0]
        odb::dbSBox_create $swire $m9_layer [expr {$x - $width / 2}] $y0 [expr {$x + $width / 2}] $y1 STRIPE
        set pin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
        odb::dbBox_create $pin $m9_layer [expr {$x - $width / 2}] $y0 [expr {$x + $width / 2}] $y1
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M8" && [$box xMin] < $x - $width / 2
                    && [$box xMax] > $x + $width / 2 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
                odb::dbSBox_create $swire $strap_via $x [expr {([$box yMin] + [$box yMax]) / 2}] STRIPE
            }
        }
        if {$net_name eq "VSS"} {
            lappend pair_straps $x
        }
    }
}

# bump sites
# every M9 strap carries a site of its net every bump pitch where the whole
# pad lies on it, clear of the notch and of the macro's own supply strip,
# which the straps already avoid; a strap shorter than the pitch, the VSS pair
# over the macro, shares one site at its north end, and the VSS pair beside a
# slice column's VDD column takes its sites half a pitch off the VDD rows
file mkdir $build_dir/reports
set bump_file [open $build_dir/reports/bumps.rpt w]
puts $bump_file "# net layer x_um y_um, on a pitch of $bump_pitch um along each M9 strap"
set bump_count [dict create VDD 0 VSS 0]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
                continue
            }
            set x [microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
            set y_min [expr {[microns [$wire yMin]] + $bump_pad / 2}]
            set y_max [expr {[microns [$wire yMax]] - $bump_pad / 2}]
            set row_offset $bump_row_offset
            if {[lsearch -exact $pair_straps [expr {([$wire xMin] + [$wire xMax]) / 2}]] >= 0} {
                set row_offset [expr {$bump_row_offset + $bump_pitch / 2}]
            }
            if {[microns [expr {[$wire yMax] - [$wire yMin]}]] < $bump_pitch} {
                set sites [list $y_max]
            } else {
                set sites {}
                for {set y $row_offset} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
                    if {$y >= $y_min && $y <= $y_max} {
                        lappend sites $y
                    }
                }
            }
            foreach y $sites {
                puts $bump_file [format "%s M9 %.3f %.3f" $net_name $x $y]
                dict incr bump_count $net_name
            }
        }
    }
}
close $bump_file
puts "bump sites: $bump_count"

write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def

set stage floorplan
set cells_placed 0
source [file dirname [info script]]/../report_stage.tcl

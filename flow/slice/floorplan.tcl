source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/../read_design.tcl

# synthesized netlist
read_design $env(FLOW_NETLIST)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# outline from the synthesized area, with every flop counted at its scan twin
set cell_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set memory_area [expr {$memory_area + $area}]
        continue
    }
    set twin [regsub $scan_flop_pattern [$master getName] $scan_twin_name]
    if {$twin ne [$master getName]} {
        set twin_master [$db findMaster $twin]
        set area [expr {[$twin_master getWidth] * [$twin_master getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {($cell_area + $memory_area) / $target_utilization}]

foreach lib [$db getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} {
        break
    }
}
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]
set memory [$db findMaster $memory_master]
set memory_width [expr {[$memory getWidth] / double($dbu)}]
set memory_height [expr {[$memory getHeight] / double($dbu)}]
set column_height [expr {3 * $memory_height + 2 * $memory_gap}]

# the pins sit on the north and south edges only, so the slice is wide and short,
# but never lower than a column of three memories with a row pair spare
set core_width [expr {sqrt($core_area / $height_per_width)}]
set core_height [expr {max($core_area / $core_width, $column_height + 4 * $row_height)}]
set core_width [expr {$core_area / $core_height}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]
puts [format "outline: cells %.1f um2, memories %.1f um2, core %.3f x %.3f um" $cell_area $memory_area $core_width $core_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# pin plan
proc bits {name width {from 0} {count 0}} {
    if {$count == 0} {
        set count $width
    }
    set names {}
    for {set bit $from} {$bit < $from + $count} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

proc place_edge_pins {names x_from x_to layer y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    lassign [$grid getGridPatternX 0] origin count spacing
    set offset [expr {$origin / double($dbu)}]
    set pitch [expr {$spacing / double($dbu)}]
    set step [expr {($x_to - $x_from) / [llength $names]}]
    set x [expr {$x_from + $step / 2}]
    foreach name $names {
        set track_x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
        place_pin -pin_name $name -layer $layer -location [list $track_x $y] -force_to_die_boundary
        set x [expr {$x + $step}]
    }
}

# lanes 0 to 3, the link controls, then lanes 4 to 7, so that the mirrored
# copy sees the same arrangement with the lanes reversed
set link_lanes {}
for {set lane 0} {$lane < 8} {incr lane} {
    set lane_pins [concat [bits req_addr 256 [expr {32 * $lane}] 32] [bits req_wdata 256 [expr {32 * $lane}] 32] \
        [bits req_be 32 [expr {4 * $lane}] 4] [bits rsp_data 256 [expr {32 * $lane}] 32]]
    lappend link_lanes $lane_pins
}
set link_controls [concat req_valid req_ready req_write [bits req_mask 8] [bits req_tag 10] \
    rsp_valid rsp_ready rsp_last [bits rsp_mask 8] [bits rsp_tag 10]]
set north_pins [concat {*}[lrange $link_lanes 0 3] $link_controls {*}[lrange $link_lanes 4 7]]
set band_from [expr {$core_x0 + $link_band_start * $core_width}]
place_edge_pins $north_pins $band_from [expr {$core_x1 - $pin_edge_margin}] $pin_layer $die_height

# spine bytes interleaved as at the macro's pins, write byte, mask bit and read byte
set spine_bytes {}
for {set byte 0} {$byte < 64} {incr byte} {
    lappend spine_bytes [concat [bits bst_data 512 [expr {8 * $byte}] 8] "bst_mask\[$byte\]" \
        [bits ret_data 512 [expr {8 * $byte}] 8]]
}
set spine_controls [concat bst_want bst_want_write bst_grant bst_valid bst_write [bits bst_addr 26] \
    ret_valid ret_credit evt_request evt_beat rst_n clk scan_en [bits scan_in 4] [bits scan_out 4]]
set south_pins [concat {*}[lrange $spine_bytes 0 31] $spine_controls {*}[lrange $spine_bytes 32 63]]
place_edge_pins $south_pins [expr {$core_x0 + $pin_edge_margin}] [expr {$core_x1 - $pin_edge_margin}] $pin_layer 0

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "ports without a place in the pin plan: $unplaced"
}

# memories
# a trial placement pulls each memory towards its logic and pins, and its
# position then picks the memory's slot in the two columns on the west edge
global_placement -density $place_density -random_seed $place_seed
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $memory_master} {
        set box [$inst getBBox]
        lappend memories [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
if {[llength $memories] != 6} {
    error "expected six memories, found [llength $memories]"
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus NONE
    }
}

# both columns face their pins east; the west column's pins open into the channel
set by_x [lsort -integer -index 1 $memories]
set columns [list [lrange $by_x 0 2] [lrange $by_x 3 5]]
set column_x [list $core_x0 [expr {$core_x0 + $memory_width + $memory_channel}]]

# The memories' M4 pins lie on the M4 tracks only where a memory stands a whole
# number of M4 pitches from the track origin, so each memory takes the next
# row that is also such a place.
proc memory_slot {y bottom row pin_y origin pitch} {
    set y [expr {$bottom + int(ceil(double($y - $bottom) / $row)) * $row}]
    while {($y + $pin_y - $origin) % $pitch != 0} {
        incr y $row
    }
    return $y
}
set pin_grid [$block findTrackGrid [[$db getTech] findLayer $memory_pin_layer]]
lassign [$pin_grid getGridPatternY 0] track_origin track_count track_pitch
foreach mterm [$memory getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
        set pin_box [$mterm getBBox]
        break
    }
}
set slot_grid [list [expr {round($core_y0 * $dbu)}] [expr {round($row_height * $dbu)}] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] $track_origin $track_pitch]
set memory_step [expr {round(($memory_height + $memory_gap) * $dbu)}]
set column_top [memory_slot [lindex $slot_grid 0] {*}$slot_grid]
set column_bottom $column_top
for {set row 1} {$row < 3} {incr row} {
    set column_top [memory_slot [expr {$column_top + $memory_step}] {*}$slot_grid]
}
set column_span [expr {$column_top - $column_bottom + round($memory_height * $dbu)}]
set column_y0 [memory_slot [expr {round(($core_y0 + $core_height / 2) * $dbu) - $column_span / 2}] {*}$slot_grid]
foreach column $columns x $column_x {
    set y $column_y0
    foreach entry [lsort -integer -index 2 $column] {
        place_macro -macro_name [lindex $entry 0] -location [list $x [expr {$y / double($dbu)}]] -orientation MY -exact
        set y [memory_slot [expr {$y + $memory_step}] {*}$slot_grid]
    }
}

# rows, taps and ties
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $memory_halo -halo_width_y $memory_halo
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

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width_m5 -spacing 0.072 -pitch $strap_pitch_m5 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $strap_width_m6 -spacing 0.096 -pitch $strap_pitch_m6 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the memories' supply pins are M4 bars across their width, so denser M5 straps
# over each memory take them up to the core's M6 straps
define_pdn_grid -name memory -macro -cells $memory_master -halo [list $memory_halo $memory_halo $memory_halo $memory_halo] \
    -grid_over_boundary
add_pdn_stripe -grid memory -layer M5 -width $memory_strap_width_m5 -spacing 0.072 -pitch $memory_strap_pitch_m5 -offset 0.6
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}
pdngen

source [file dirname [info script]]/../power_vias.tcl
trim_even_via_pads [ord::get_db_block] M4

write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def

set stage floorplan
set cells_placed 0
source [file dirname [info script]]/../report_stage.tcl

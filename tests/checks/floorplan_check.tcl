set failures 0

proc report {passed name figure} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $figure"
    if {!$passed} {
        incr ::failures
    }
}

# a check whose body stops with an error has not run, and fails
proc check {name body} {
    if {[catch {uplevel #0 $body} result] == 1} {
        report 0 $name "could not run: [lindex [split $result \n] 0]"
        return
    }
    lassign $result passed figure
    report $passed $name $figure
}

proc finish {} {
    puts "[expr {$::failures == 0 ? "PASS" : "FAIL"}] floorplan check of $::level: $::failures failed"
    exit [expr {$::failures == 0 ? 0 : 1}]
}

# inputs
set level unknown
check inputs {
    set def_file $env(FLOORPLAN_DEF)
    set sdc_files {}
    if {[info exists env(FLOORPLAN_SDC)]} {
        set sdc_files $env(FLOORPLAN_SDC)
    }
    set def_channel [open $def_file]
    while {[gets $def_channel line] >= 0} {
        if {[regexp {^\s*DESIGN\s+(\S+)\s*;} $line -> level]} {
            break
        }
    }
    close $def_channel
    set level_flows {amc_slice flow/slice emory_amc flow/top}
    if {![dict exists $level_flows $level]} {
        error "$def_file holds the design $level, which is no level of the project"
    }
    set flow_dir [dict get $level_flows $level]
    if {[info exists env(FLOORPLAN_FLOW)]} {
        set flow_dir $env(FLOORPLAN_FLOW)
    }
    foreach name {config.tcl floorplan.tcl} {
        if {![file exists $flow_dir/$name]} {
            error "no $flow_dir/$name"
        }
    }
    if {[llength $sdc_files] == 0} {
        error "no constraints given"
    }

    # the flow's settings, read in an interpreter of their own
    if {![info exists env(FLOW_BUILD)]} {
        set env(FLOW_BUILD) [file dirname $def_file]
    }
    if {![info exists env(FLOW_SDC)]} {
        set env(FLOW_SDC) [lindex $sdc_files 0]
    }
    set settings [interp create]
    $settings eval [list source $flow_dir/config.tcl]

    foreach file [$settings eval {set lef_files}] {
        read_lef $file
    }
    foreach file [$settings eval {set lib_files}] {
        read_liberty $file
    }
    read_def $def_file

    # ports that a set_max_delay starts from mark the first stage of a synchronizer
    set bounded_ports {}
    rename set_max_delay constraint_set_max_delay
    proc set_max_delay {args} {
        set from [lsearch -exact $args -from]
        if {$from >= 0} {
            foreach object [lindex $args $from+1] {
                if {[sta::object_type $object] eq "Port"} {
                    lappend ::bounded_ports [get_full_name $object]
                }
            }
        }
        # the timer parses the text of this line as a list, which {*} would break
        eval [linsert $args 0 constraint_set_max_delay]
    }
    foreach file $sdc_files {
        read_sdc $file
    }
    rename set_max_delay {}
    rename constraint_set_max_delay set_max_delay

    list 1 "$level from $def_file, settings of $flow_dir, constraints [join $sdc_files {, }]"
}
if {$failures > 0} {
    finish
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc setting {name} {
    if {![$::settings eval [list info exists $name]]} {
        error "the flow sets no $name"
    }
    return [$::settings eval [list set $name]]
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc layer_number {name} {
    if {![regexp {^M(\d+)$} $name -> number]} {
        error "no metal layer: $name"
    }
    return $number
}

proc instances_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# buffers and inverters pass a scan or enable signal on unchanged in kind
set repeater_kinds [dict create]
proc repeater_kind {inst} {
    set name [[$inst getMaster] getName]
    if {![dict exists $::repeater_kinds $name]} {
        set kind none
        set cell [get_lib_cells -quiet $name]
        if {[llength $cell] == 1} {
            if {[get_property $cell is_buffer]} {
                set kind buffer
            } elseif {[get_property $cell is_inverter]} {
                set kind inverter
            }
        }
        dict set ::repeater_kinds $name $kind
    }
    return [dict get $::repeater_kinds $name]
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# the sink pins named pin_name of the instances in targets, and the output
# ports matching port_pattern, that the nets reach through repeaters of the
# given kinds
proc reached_sinks {nets pin_name targets port_pattern kinds} {
    set found {}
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
            if {[[$iterm getMTerm] getName] eq $pin_name && [dict exists $targets [$inst getName]]} {
                lappend found [list flop $inst]
            } elseif {[repeater_kind $inst] in $kinds} {
                lappend nets {*}[output_nets $inst]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match $port_pattern [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
    }
    return $found
}

# the driver of a pin's net, back through buffers and inverters
proc source_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return {none}
        }
        set inst [$driver getInst]
        if {[repeater_kind $inst] eq "none"} {
            return [list inst $inst]
        }
        set net NULL
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                set net [$input getNet]
            }
        }
    }
    return {none}
}

# outline, cells and macros
set die [$block getDieArea]
set core [$block getCoreArea]
set standard_cells {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend standard_cells $inst
    }
}

# keep-outs around the macros, each as wide as the flow's setting
set keep_outs [dict get {
    amc_slice {memory_master memory_halo}
    emory_amc {macro_master macro_halo memory_master memory_halo}
} $level]
check keep-out {
    set macro_boxes {}
    set kinds {}
    foreach {master_setting halo_setting} $keep_outs {
        set master_name [setting $master_setting]
        set halo [setting $halo_setting]
        set placed [instances_of $master_name]
        if {[llength $placed] == 0} {
            error "no $master_name placed"
        }
        foreach inst $placed {
            set box [$inst getBBox]
            lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName] $halo $master_name]
        }
        dict set kinds $master_name [list [llength $placed] $halo 1e9]
    }
    set intruders {}
    foreach inst $standard_cells {
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        foreach macro_box $macro_boxes {
            lassign $macro_box mx0 my0 mx1 my1 macro_name halo master_name
            set gap [microns [expr {max($mx0 - $x1, $x0 - $mx1, $my0 - $y1, $y0 - $my1)}]]
            if {$gap < [lindex [dict get $kinds $master_name] 2]} {
                dict set kinds $master_name [lreplace [dict get $kinds $master_name] 2 2 $gap]
            }
            if {$gap < $halo - 1e-6} {
                lappend intruders "[$inst getName] [format %.3f $gap] um from $macro_name"
            }
        }
    }
    set parts {}
    dict for {master_name kind} $kinds {
        lassign $kind count halo nearest
        lappend parts [format "%d %s, nearest standard cell %.3f um away, keep-out %.3f um" $count $master_name $nearest $halo]
    }
    set figure [join $parts {; }]
    if {[llength $intruders] > 0} {
        append figure ", [llength $intruders] cells inside (" [join [lrange $intruders 0 2] {; }] ")"
    }
    list [expr {[llength $intruders] == 0}] $figure
}

if {$level eq "amc_slice"} {

    # utilization
    # placement adds taps, ties and repair buffers to the synthesized area
    # that sized the core, so 3 points either way of the target are allowed
    set utilization_tolerance 3.0
    check utilization {
        set target [expr {100.0 * [setting target_utilization]}]
        set cell_area 0.0
        foreach inst $standard_cells {
            set master [$inst getMaster]
            set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
        set memory_area 0.0
        foreach inst $macros {
            set master [$inst getMaster]
            set memory_area [expr {$memory_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
        set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
        set utilization [expr {100.0 * ($cell_area + $memory_area) / $core_area}]
        list [expr {abs($utilization - $target) <= $utilization_tolerance}] [format \
            "%.2f%% (cells %.1f um2, memories %.1f um2, core %.3f x %.3f um), target %.1f%% within %.1f points" \
            $utilization $cell_area $memory_area [microns [$core dx]] [microns [$core dy]] $target $utilization_tolerance]
    }

    # pin sides
    # link pins on the north edge, in the east 70% of it; the rest on the south edge
    set link_band_share 0.70
    check "pin sides" {
        set band_x [expr {[$die xMin] + (1.0 - $link_band_share) * [$die dx]}]
        set north 0
        set south 0
        set westmost_link [$die xMax]
        set misplaced {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            set name [$bterm getName]
            set box [$bterm getBBox]
            if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
                lappend misplaced "$name unplaced"
            } elseif {[regexp {^(req|rsp)_} $name]} {
                if {[$box yMax] != [$die yMax] || [$box xMin] < $band_x} {
                    lappend misplaced [format "%s at (%.3f, %.3f)" $name [microns [$box xMin]] [microns [$box yMin]]]
                } else {
                    incr north
                    set westmost_link [expr {min($westmost_link, [$box xMin])}]
                }
            } elseif {[$box yMin] != [$die yMin]} {
                lappend misplaced [format "%s at (%.3f, %.3f)" $name [microns [$box xMin]] [microns [$box yMin]]]
            } else {
                incr south
            }
        }
        set figure [format "%d link pins north from x = %.3f um (band from %.3f um), %d others south" \
            $north [microns $westmost_link] [microns $band_x] $south]
        if {$north == 0 || $south == 0} {
            append figure ", an edge without pins"
        }
        if {[llength $misplaced] > 0} {
            append figure ", [llength $misplaced] misplaced (" [join [lrange $misplaced 0 2] {; }] ")"
        }
        list [expr {[llength $misplaced] == 0 && $north > 0 && $south > 0}] $figure
    }

    # memory orientation, as the floorplan places them
    check "memory orientation" {
        set script_channel [open $flow_dir/floorplan.tcl]
        set matches [regexp -all -inline -line {place_macro\s.*-orientation\s+(\S+)} [read $script_channel]]
        close $script_channel
        set orientations [lsort -unique [lmap {match orientation} $matches {set orientation}]]
        if {[llength $orientations] != 1 || ![regexp {^(R0|R90|R180|R270|MX|MY|MXR90|MYR90)$} $orientations]} {
            error "the floorplan places the memories as '$orientations'"
        }
        set wrong {}
        set memories [instances_of [setting memory_master]]
        foreach inst $memories {
            if {[$inst getOrient] ne $orientations} {
                lappend wrong "[$inst getName] [$inst getOrient]"
            }
        }
        set figure "[expr {[llength $memories] - [llength $wrong]}] of [llength $memories] memories $orientations"
        if {[llength $wrong] > 0} {
            append figure " (" [join [lrange $wrong 0 2] {; }] ")"
        }
        list [expr {[llength $memories] > 0 && [llength $wrong] == 0}] $figure
    }

    # scan chains, traced from each scan_in through SI and QN to its scan_out
    set chain_count 4
    check "scan chains" {
        set flops [dict create]
        set scan_flops [dict create]
        foreach register [all_registers -edge_triggered] {
            set inst [sta::sta_to_db_inst $register]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            dict set flops [$inst getName] $inst
            if {[[$inst getMaster] findMTerm SI] ne "NULL" && [[$inst getMaster] findMTerm SE] ne "NULL"} {
                dict set scan_flops [$inst getName] $inst
            }
        }

        set scan_inputs {}
        set scan_outputs {}
        foreach bterm [$block getBTerms] {
            if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
                lappend scan_inputs $chain
            } elseif {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
                lappend scan_outputs $chain
            }
        }
        set scan_inputs [lsort -integer $scan_inputs]
        set chain_faults {}
        if {[llength $scan_inputs] != $chain_count || [lsort -integer $scan_outputs] ne $scan_inputs} {
            lappend chain_faults "ports scan_in $scan_inputs and scan_out [lsort -integer $scan_outputs]"
        }

        set chains [dict create]
        set on_chain [dict create]
        set whole 0
        foreach chain $scan_inputs {
            set order {}
            set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
            set nets [expr {$net eq "NULL" ? {} : [list $net]}]
            set from "scan_in\[$chain\]"
            while {1} {
                set sinks [reached_sinks $nets SI $scan_flops scan_out* {buffer inverter}]
                if {[llength $sinks] != 1} {
                    lappend chain_faults "chain $chain reaches [llength $sinks] scan inputs after $from"
                    break
                }
                lassign [lindex $sinks 0] kind object
                if {$kind eq "port"} {
                    if {[$object getName] ne "scan_out\[$chain\]"} {
                        lappend chain_faults "chain $chain ends at [$object getName]"
                    } else {
                        incr whole
                    }
                    break
                }
                set from [$object getName]
                if {[dict exists $on_chain $from]} {
                    lappend chain_faults "chain $chain meets $from of chain [dict get $on_chain $from]"
                    break
                }
                dict set on_chain $from $chain
                lappend order $object
                set nets [output_nets $object]
            }
            dict set chains $chain $order
        }

        set lengths [lmap order [dict values $chains] {llength $order}]
        set figure "$whole of $chain_count chains traced from scan_in to scan_out, lengths [join $lengths {, }]"
        if {[llength $chain_faults] > 0} {
            append figure " (" [join [lrange $chain_faults 0 2] {; }] ")"
        }
        list [expr {[llength $chain_faults] == 0}] $figure
    }

    check "scan coverage" {
        set non_scan [expr {[dict size $flops] - [dict size $scan_flops]}]
        set off_chain {}
        dict for {name inst} $scan_flops {
            if {![dict exists $on_chain $name]} {
                lappend off_chain $name
            }
        }
        set latches [llength [all_registers -level_sensitive]]
        set figure [format "%d flops, %d scan flops, %d on the chains, %d off them, %d latches" \
            [dict size $flops] [dict size $scan_flops] [dict size $on_chain] [llength $off_chain] $latches]
        if {[llength $off_chain] > 0} {
            append figure " (off: " [join [lrange $off_chain 0 2] {, }] ")"
        }
        list [expr {[dict size $flops] > 0 && $non_scan == 0 && [llength $off_chain] == 0 && $latches == 0}] $figure
    }

    # the longest chain sets the shift time
    set balance_share 0.01
    check "chain balance" {
        if {[llength $chain_faults] > 0 || [dict size $chains] != $chain_count} {
            error "the chains are not traced whole"
        }
        set longest [tcl::mathfunc::max {*}$lengths]
        set spread [expr {$longest - [tcl::mathfunc::min {*}$lengths]}]
        set allowed [expr {max(1, int($balance_share * $longest))}]
        list [expr {$spread <= $allowed}] "lengths [join $lengths {, }], spread $spread of at most $allowed flops"
    }

    # a chain's last flop must not be the first stage of a synchronizer: its D
    # comes from a register of another clock or from a port that a
    # set_max_delay bounds
    check "chain ends" {
        if {[llength $chain_faults] > 0 || [dict size $chains] != $chain_count} {
            error "the chains are not traced whole"
        }
        set domains [dict create]
        foreach clock [all_clocks] {
            foreach register [all_registers -clock $clock -edge_triggered] {
                dict lappend domains [[sta::sta_to_db_inst $register] getName] [get_name $clock]
            }
        }
        set first_stages {}
        dict for {chain order} $chains {
            set last [lindex $order end]
            set data [$last findITerm D]
            if {$data eq "NULL"} {
                error "[$last getName] has no D"
            }
            lassign [source_of $data] kind object
            if {$kind eq "port" && $object in $bounded_ports} {
                lappend first_stages "chain $chain ends on [$last getName], D from port $object"
            } elseif {$kind eq "inst" && [dict exists $domains [$object getName]] && [dict exists $domains [$last getName]]} {
                set shared 0
                foreach clock [dict get $domains [$object getName]] {
                    if {$clock in [dict get $domains [$last getName]]} {
                        set shared 1
                    }
                }
                if {!$shared} {
                    lappend first_stages "chain $chain ends on [$last getName], D from [$object getName] of\
                        [join [dict get $domains [$object getName]] {, }]"
                }
            }
        }
        set figure "[dict size $chains] chain ends, [llength $first_stages] on a first synchronizer stage\
            ([llength [lsort -unique $bounded_ports]] ports under set_max_delay)"
        if {[llength $first_stages] > 0} {
            append figure ": " [join $first_stages {; }]
        }
        list [expr {[llength $first_stages] == 0}] $figure
    }

    check "scan enable" {
        set enable [$block findBTerm scan_en]
        if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
            error "no scan_en net"
        }
        set reached [dict create]
        foreach sink [reached_sinks [list [$enable getNet]] SE $scan_flops {} {buffer}] {
            dict set reached [[lindex $sink 1] getName] 1
        }
        set missing {}
        dict for {name inst} $scan_flops {
            if {![dict exists $reached $name]} {
                lappend missing $name
            }
        }
        set figure "[dict size $reached] of [dict size $scan_flops] scan flops have SE on scan_en through buffers"
        if {[llength $missing] > 0} {
            append figure " (missing: " [join [lrange $missing 0 2] {, }] ")"
        }
        list [expr {[dict size $scan_flops] > 0 && [llength $missing] == 0}] $figure
    }
} else {

    # outline
    # an L in a 2:1 box with the north-east 40% x 50% notched
    set outline_tolerance 0.005
    check outline {
        set points [[$block getDieAreaPolygon] getPoints]
        set corners {}
        for {set index 0} {$index < [$points size]} {incr index} {
            set point [$points get $index]
            lappend corners [list [$point x] [$point y]]
        }
        set corners [lsort -unique $corners]
        set x0 [$die xMin]
        set y0 [$die yMin]
        set x1 [$die xMax]
        set y1 [$die yMax]
        set inner {}
        foreach corner $corners {
            lassign $corner x y
            if {$x != $x0 && $x != $x1 && $y != $y0 && $y != $y1} {
                lappend inner $corner
            }
        }
        set l_shape [expr {[llength $corners] == 6 && [llength $inner] == 1 && [list $x1 $y1] ni $corners
            && [list $x0 $y0] in $corners && [list $x0 $y1] in $corners && [list $x1 $y0] in $corners}]
        if {$l_shape} {
            lassign [lindex $inner 0] notch_x notch_y
            set l_shape [expr {[list $notch_x $y1] in $corners && [list $x1 $notch_y] in $corners}]
        }
        if {!$l_shape} {
            return [list 0 "corners [lmap corner $corners {format (%.3f,%.3f) {*}[lmap value $corner {microns $value}]}],\
                no L notched in the north-east"]
        }
        set aspect [expr {double($x1 - $x0) / ($y1 - $y0)}]
        set notch_width_share [expr {double($x1 - $notch_x) / ($x1 - $x0)}]
        set notch_height_share [expr {double($y1 - $notch_y) / ($y1 - $y0)}]
        list [expr {abs($aspect - 2.0) <= 2.0 * $outline_tolerance && abs($notch_width_share - 0.4) <= $outline_tolerance
                && abs($notch_height_share - 0.5) <= $outline_tolerance}] \
            [format "%.3f x %.3f um box (%.3f:1), notch %.3f x %.3f um (%.1f%% x %.1f%%) from (%.3f, %.3f)" \
                [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]] $aspect \
                [microns [expr {$x1 - $notch_x}]] [microns [expr {$y1 - $notch_y}]] \
                [expr {100 * $notch_width_share}] [expr {100 * $notch_height_share}] [microns $notch_x] [microns $notch_y]]
    }

    check "notch free" {
        set inside {}
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
                lappend inside [$inst getName]
            }
        }
        set figure "[llength $inside] instances in the notch"
        if {[llength $inside] > 0} {
            append figure " (" [join [lrange $inside 0 2] {, }] ")"
        }
        list [expr {[llength $inside] == 0}] $figure
    }

    # slices
    set slice_orientations {u_slice0 MY u_slice1 R0 u_slice2 MY u_slice3 R0}
    check "slice orientation" {
        set found {}
        set wrong 0
        dict for {name orientation} $slice_orientations {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "no $name"
            }
            lappend found "$name [$inst getOrient]"
            if {[$inst getOrient] ne $orientation} {
                incr wrong
            }
        }
        list [expr {$wrong == 0}] "[join $found {, }], $wrong turned wrong"
    }

    # channels between the columns and between the rows
    set channel_limit 12.0
    check "slice channels" {
        set widths {}
        set faults 0
        foreach {first second axis} {u_slice0 u_slice3 x u_slice1 u_slice2 x u_slice1 u_slice0 y u_slice2 u_slice3 y} {
            set first_box [[$block findInst $first] getBBox]
            set second_box [[$block findInst $second] getBBox]
            if {$axis eq "x"} {
                set width [microns [expr {[$second_box xMin] - [$first_box xMax]}]]
            } else {
                set width [microns [expr {[$second_box yMin] - [$first_box yMax]}]]
            }
            lappend widths [format "%s-%s %.3f um" $first $second $width]
            if {$width <= 0 || $width > $channel_limit} {
                incr faults
            }
        }
        list [expr {$faults == 0}] "[join $widths {, }], at most $channel_limit um"
    }

    # controller and PHY macro
    # on the south edge, within the core margin and its placement grid
    set macro_edge_distance 2.0
    set macro_pin_depth 1.0
    check "macro place" {
        set macros_found [instances_of [setting macro_master]]
        if {[llength $macros_found] != 1} {
            error "[llength $macros_found] [setting macro_master] placed"
        }
        set macro [lindex $macros_found 0]
        set box [$macro getBBox]
        set south_gap [microns [expr {[$box yMin] - [$die yMin]}]]
        set pins 0
        set deepest 0
        foreach iterm [$macro getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
                continue
            }
            incr pins
            set deepest [expr {max($deepest, [microns [expr {[$box yMax] - [[$iterm getBBox] yMin]}]])}]
        }
        list [expr {$south_gap <= $macro_edge_distance && [$box xMin] >= $notch_x && [$box xMax] <= [$die xMax]
                && $pins > 0 && $deepest <= $macro_pin_depth}] \
            [format "%s %.3f um from the south edge, x %.3f to %.3f um under the notch from %.3f um, %d signal pins within %.3f um of its north edge" \
                [$macro getName] $south_gap [microns [$box xMin]] [microns [$box xMax]] [microns $notch_x] $pins $deepest]
    }

    # link pins in slice order along the north edge, then slice 3's return link down the notch's west edge
    check "link pins" {
        set spans [dict create]
        set notch_pins 0
        set notch_span {}
        set misplaced {}
        set setback [expr {round([setting notch_pin_setback] * $dbu)}]
        foreach bterm [$block getBTerms] {
            if {![regexp {^(req|rsp)(\d)_} [$bterm getName] -> kind slice]} {
                continue
            }
            set box [$bterm getBBox]
            set name [$bterm getName]
            if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
                lappend misplaced "$name unplaced"
            } elseif {$kind eq "rsp" && $slice == 3} {
                if {[$box xMax] != $notch_x - $setback || [$box yMin] < $notch_y || [$box yMax] > [$die yMax]} {
                    lappend misplaced [format "%s at (%.3f, %.3f)" $name [microns [$box xMin]] [microns [$box yMin]]]
                } else {
                    incr notch_pins
                    lappend notch_span [$box yMin]
                }
            } elseif {[$box yMax] != [$die yMax] || [$box xMax] > $notch_x} {
                lappend misplaced [format "%s at (%.3f, %.3f)" $name [microns [$box xMin]] [microns [$box yMin]]]
            } else {
                if {![dict exists $spans $slice]} {
                    dict set spans $slice [list [$box xMin] [$box xMax]]
                }
                lassign [dict get $spans $slice] west east
                dict set spans $slice [list [expr {min($west, [$box xMin])}] [expr {max($east, [$box xMax])}]]
            }
        }
        set order_faults 0
        set parts {}
        foreach slice {0 1 2 3} {
            if {![dict exists $spans $slice]} {
                error "no link pin of slice $slice on the north edge"
            }
            lassign [dict get $spans $slice] west east
            lappend parts [format "slice %d %.3f to %.3f um" $slice [microns $west] [microns $east]]
            if {$slice > 0 && $west <= [lindex [dict get $spans [expr {$slice - 1}]] 1]} {
                incr order_faults
            }
        }
        if {$notch_pins == 0} {
            error "no rsp3 pin on the notch's west edge"
        }
        set figure [format "north %s; %d rsp3 pins %.3f um inside the notch's west edge from y = %.3f to %.3f um" \
            [join $parts {, }] $notch_pins [microns $setback] [microns [tcl::mathfunc::min {*}$notch_span]] [microns [tcl::mathfunc::max {*}$notch_span]]]
        if {$order_faults > 0} {
            append figure ", $order_faults slices out of order"
        }
        if {[llength $misplaced] > 0} {
            append figure ", [llength $misplaced] misplaced (" [join [lrange $misplaced 0 2] {; }] ")"
        }
        list [expr {$order_faults == 0 && [llength $misplaced] == 0}] $figure
    }

    # the ring and the clocks enter on the west edge, the ring leaves on the east edge
    check "ring pins" {
        set west 0
        set east 0
        set misplaced {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            set box [$bterm getBBox]
            if {[regexp {^(ring_in_|clk$|ring_clk$)} $name]} {
                if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$box xMin] != [$die xMin]} {
                    lappend misplaced $name
                } else {
                    incr west
                }
            } elseif {[regexp {^ring_out_} $name]} {
                if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$box xMax] != [$die xMax]} {
                    lappend misplaced $name
                } else {
                    incr east
                }
            }
        }
        set figure "$west ring input and clock pins west, $east ring output pins east"
        if {[llength $misplaced] > 0} {
            append figure ", [llength $misplaced] misplaced (" [join [lrange $misplaced 0 2] {, }] ")"
        }
        list [expr {$west > 0 && $east > 0 && [llength $misplaced] == 0}] $figure
    }
}

# routing layers of the flow's settings and of its stage scripts
# signals and clocks stay within the level's routing layers; any other layer
# that a setting names may reach the level's top supply layer
set top_layers {amc_slice {6 6} emory_amc {7 9}}
set bottom_layer 2
check "routing layers" {
    lassign [dict get $top_layers $level] top_layer top_supply_layer
    set layer_faults {}
    foreach name {signal_layers clock_layers} {
        lassign [split [setting $name] -] low high
        if {[layer_number $low] < $bottom_layer || [layer_number $high] > $top_layer} {
            lappend layer_faults "$name [setting $name]"
        }
    }

    set highest 0
    set named {}
    foreach name [lsort [$settings eval {info globals}]] {
        if {[$settings eval [list array exists $name]]} {
            continue
        }
        set value [$settings eval [list set $name]]
        if {[catch {llength $value}]} {
            continue
        }
        foreach item $value {
            if {[regexp {^M(\d+)(?:-M(\d+))?$} $item -> first last]} {
                lappend named "$name $item"
                foreach number [list $first $last] {
                    if {$number eq ""} {
                        continue
                    }
                    set highest [expr {max($highest, $number)}]
                    if {$number > $top_supply_layer} {
                        lappend layer_faults "$name $item"
                    }
                }
            }
        }
    }

    set calls 0
    foreach file [lsort [glob $flow_dir/*.tcl]] {
        set script_channel [open $file]
        set lines [split [read $script_channel] \n]
        close $script_channel
        foreach line $lines {
            if {![regexp {^\s*set_routing_layers\s+(.*)$} $line -> arguments]} {
                continue
            }
            incr calls
            foreach {option range} [$settings eval [list subst $arguments]] {
                lassign [split $range -] low high
                if {[layer_number $low] < $bottom_layer || [layer_number $high] > $top_layer} {
                    lappend layer_faults "[file tail $file]: set_routing_layers $option $range"
                }
            }
        }
    }
    if {$calls == 0} {
        lappend layer_faults "no set_routing_layers in $flow_dir"
    }

    set figure "signal [setting signal_layers] and clock [setting clock_layers] of M$bottom_layer-M$top_layer,\
        highest layer in the settings M$highest of M$top_supply_layer ([join $named {, }]), $calls set_routing_layers calls"
    if {[llength $layer_faults] > 0} {
        append figure ", outside the range: " [join [lsort -unique $layer_faults] {; }]
    }
    list [expr {[llength $layer_faults] == 0}] $figure
}

finish

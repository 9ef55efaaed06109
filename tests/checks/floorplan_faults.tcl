set fault $env(FAULT)
set fault_dir $env(FAULT_DIR)
set def_file $env(FLOORPLAN_DEF)
set flow_dir $env(FLOORPLAN_FLOW)
set sdc_files $env(FLOORPLAN_SDC)
file mkdir $fault_dir

if {![info exists env(FLOW_BUILD)]} {
    set env(FLOW_BUILD) [file dirname $def_file]
}
set env(FLOW_SDC) [lindex $sdc_files 0]
set settings [interp create]
$settings eval [list source $flow_dir/config.tcl]
foreach file [$settings eval {set lef_files}] {
    read_lef $file
}
read_def $def_file

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# a pin keeps its layer and size, and is centred on (x, y) as far as the die allows
proc move_pin {name x y} {
    set bterm [$::block findBTerm $name]
    set bpin [lindex [$bterm getBPins] 0]
    set status [$bpin getPlacementStatus]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x0 [expr {min(max($x - $width / 2, [$::die xMin]), [$::die xMax] - $width)}]
    set y0 [expr {min(max($y - $height / 2, [$::die yMin]), [$::die yMax] - $height)}]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]
    $bpin setPlacementStatus $status
}

proc pin_x {name} {
    set box [[$::block findBTerm $name] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc pin_y {name} {
    set box [[$::block findBTerm $name] getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# fixed instances are freed for the change and fixed again
proc move_inst {inst x y {orientation ""}} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    if {$orientation ne ""} {
        $inst setOrient $orientation
    }
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}

# the kit's buffers and inverters, by name, since no timing view is read here
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB\d|CKINV)} [[$inst getMaster] getName]]
}

proc scan_flops {} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] findMTerm SI] ne "NULL" && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -index 0 $found] {lindex $entry 1}]
}

# the flops of one chain in shift order
proc chain_order {chain} {
    set order {}
    set nets [list [[$::block findBTerm "scan_in\[$chain\]"] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend order $inst
                set nets [list [[$inst findITerm QN] getNet]]
                break
            } elseif {[is_repeater $inst]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $order
}

proc first_instance_of {master_name} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            return $inst
        }
    }
    error "no $master_name"
}

proc copy_flow {} {
    file delete -force $::fault_dir/flow
    file copy $::flow_dir $::fault_dir/flow
    return $::fault_dir/flow
}

proc edit_file {file pattern replacement} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[regsub -line $pattern $text $replacement text] == 0} {
        error "no '$pattern' in $file"
    }
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

set faulty_def $fault_dir/4_place.def
set faulty_flow $flow_dir
set faulty_sdc $sdc_files

switch $fault {
    link_pin_south {
        set expect "pin sides"
        move_pin {req_addr[0]} [pin_x {req_addr[0]}] [$die yMin]
    }
    link_pin_west {
        set expect "pin sides"
        move_pin rsp_valid [$die xMin] [$die yMax]
    }
    spine_pin_north {
        set expect "pin sides"
        move_pin bst_valid [pin_x bst_valid] [$die yMax]
    }
    memory_rotated {
        set expect "memory orientation"
        set memory [first_instance_of [$settings eval {set memory_master}]]
        move_inst $memory {*}[$memory getLocation] R0
    }
    cell_in_keepout {
        set expect keep-out
        set box [[first_instance_of [$settings eval {set memory_master}]] getBBox]
        [lindex [scan_flops] 0] setLocation [expr {[$box xMax] + $dbu}] [expr {[$box yMin] + 2 * $dbu}]
    }
    chain_cut {
        set expect "scan chains"
        [[lindex [scan_flops] 1000] findITerm SI] disconnect
    }
    chains_unbalanced {
        # sixty flops move from chain 0 to chain 1 by a rotation of three SI pins
        set expect "chain balance"
        set first [chain_order 0]
        set second [chain_order 1]
        set moved_first [[lindex $first 100] findITerm SI]
        set after_moved [[lindex $first 160] findITerm SI]
        set insert_at [[lindex $second 100] findITerm SI]
        set before_net [$moved_first getNet]
        set moved_net [$after_moved getNet]
        set insert_net [$insert_at getNet]
        foreach iterm [list $moved_first $after_moved $insert_at] {
            $iterm disconnect
        }
        $after_moved connect $before_net
        $moved_first connect $insert_net
        $insert_at connect $moved_net
    }
    chain_outputs_swapped {
        set expect "scan chains"
        set first [$block findBTerm {scan_out[0]}]
        set second [$block findBTerm {scan_out[1]}]
        set first_net [$first getNet]
        set second_net [$second getNet]
        $first disconnect
        $second disconnect
        $first connect $second_net
        $second connect $first_net
    }
    non_scan_flop {
        set expect "scan coverage"
        set flop [lindex [scan_flops] 2000]
        set name [$flop getName]
        set location [$flop getLocation]
        set connections {}
        foreach pin {CLK D QN} {
            lappend connections $pin [[$flop findITerm $pin] getNet]
        }
        odb::dbInst_destroy $flop
        set plain [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_R] $name]
        foreach {pin net} $connections {
            [$plain findITerm $pin] connect $net
        }
        $plain setLocation {*}$location
        $plain setPlacementStatus PLACED
    }
    scan_enable_open {
        set expect "scan enable"
        [[lindex [scan_flops] 3000] findITerm SE] disconnect
    }
    chain_end_synchronizer {
        # chain 0 ends on a flop that takes rst_n straight from its port
        set expect "chain ends"
        set last [lindex [chain_order 0] end]
        set data [$last findITerm D]
        $data disconnect
        $data connect [[$block findBTerm rst_n] getNet]
        set faulty_sdc [concat $sdc_files $fault_dir/bounded.sdc]
        set channel [open $fault_dir/bounded.sdc w]
        puts $channel "set_max_delay 1.0 -from \[get_ports rst_n\]"
        close $channel
    }
    utilization_setting {
        set expect utilization
        set faulty_def $def_file
        set faulty_flow [copy_flow]
        edit_file $faulty_flow/config.tcl {^set target_utilization .*$} {set target_utilization 0.40}
    }
    routing_layer_setting {
        set expect "routing layers"
        set faulty_def $def_file
        set faulty_flow [copy_flow]
        set raised [dict get {amc_slice M7 emory_amc M8} [$settings eval {set design}]]
        edit_file $faulty_flow/config.tcl {^set signal_layers (M\d+)-M\d+$} "set signal_layers \\1-$raised"
    }
    routing_layer_script {
        set expect "routing layers"
        set faulty_def $def_file
        set faulty_flow [copy_flow]
        edit_file $faulty_flow/floorplan.tcl {^set_routing_layers -signal \S+} {set_routing_layers -signal M2-M9}
    }
    outline_box {
        set expect outline
        $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    }
    cell_in_notch {
        set expect "notch free"
        [lindex [scan_flops] 0] setLocation [expr {[$die xMax] - 20 * $dbu}] [expr {[$die yMax] - 20 * $dbu}]
    }
    slice_turned {
        set expect "slice orientation"
        set slice [$block findInst u_slice2]
        move_inst $slice {*}[$slice getLocation] R0
    }
    channel_wide {
        set expect "slice channels"
        set slice [$block findInst u_slice3]
        lassign [$slice getLocation] x y
        move_inst $slice [expr {$x + 5 * $dbu}] $y
    }
    macro_lifted {
        set expect "macro place"
        set macro [first_instance_of [$settings eval {set macro_master}]]
        lassign [$macro getLocation] x y
        move_inst $macro $x [expr {$y + 20 * $dbu}]
    }
    link_out_of_order {
        set expect "link pins"
        move_pin req2_valid [expr {[$die xMin] + 2 * $dbu}] [$die yMax]
    }
    notch_link_north {
        set expect "link pins"
        move_pin rsp3_valid [pin_x req3_valid] [$die yMax]
    }
    notch_pin_on_edge {
        set expect "link pins"
        set setback [expr {round([$settings eval {set notch_pin_setback}] * $dbu)}]
        move_pin rsp3_valid [expr {[pin_x rsp3_valid] + $setback}] [pin_y rsp3_valid]
    }
    ring_in_east {
        set expect "ring pins"
        move_pin ring_in_valid [$die xMax] [pin_y ring_in_valid]
    }
    default {
        error "no fault named $fault"
    }
}

if {$faulty_def ne $def_file} {
    write_def $faulty_def
}
set channel [open $fault_dir/fault.env w]
puts $channel "FLOORPLAN_DEF='$faulty_def'"
puts $channel "FLOORPLAN_FLOW='$faulty_flow'"
puts $channel "FLOORPLAN_SDC='$faulty_sdc'"
puts $channel "FLOW_BUILD='$env(FLOW_BUILD)'"
puts $channel "EXPECT='$expect'"
close $channel

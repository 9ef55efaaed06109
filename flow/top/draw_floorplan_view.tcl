source [file dirname [info script]]/config.tcl

foreach file $lef_files {
    read_lef $file
}
read_def $env(FLOW_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# groups by master type and instance name, each in a highlight colour of its
# own (0 green, 1 yellow, 2 cyan, 3 magenta, 4 red, 6 purple)
proc group_of {inst} {
    set name [$inst getName]
    set type [[$inst getMaster] getType]
    foreach {group kind patterns} {
        "spine strip" CORE {u_pair_* u_return_*}
        ring CORE {u_ring*}
        hub CORE {u_hub.*}
        memories BLOCK {u_hub.*}
        macro BLOCK {u_phy}
    } {
        foreach pattern $patterns {
            if {$type eq $kind && [string match $pattern $name]} {
                return $group
            }
        }
    }
    return ""
}

set colours {{spine strip} 1 ring 2 hub 4 memories 0 macro 3}
set members [dict create]
foreach inst [$block getInsts] {
    set group [group_of $inst]
    if {$group ne ""} {
        gui::highlight_inst [$inst getName] [dict get $colours $group]
        dict lappend members $group [$inst getBBox]
    }
}

# the corridor shows through slice 3's return link, whose wires are the only
# ones in it
foreach net [$block getNets] {
    if {[string match rsp3_* [$net getName]]} {
        gui::highlight_net [$net getName] 6
    }
}
set pin_box [[$block findBTerm rsp3_valid] getBBox]
set slice_box [[$block findInst u_slice3] getBBox]
set corridor_x [expr {([$slice_box xMax] + [$pin_box xMin]) / 2.0 / $dbu}]
gui::add_label $corridor_x [expr {[$pin_box yMin] / double($dbu)}] corridor center white 12

# a label at the middle of each group but the macro, which shows its name
foreach group {{spine strip} ring hub memories} {
    set x 0.0
    set y 0.0
    set boxes [dict get $members $group]
    foreach box $boxes {
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $boxes]
    gui::add_label [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}] $group center white 12
}

save_image -width 600 -area $area \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false} \
    -display_option {Misc/Instances/Names true} \
    $env(FLOW_IMAGE)
exit

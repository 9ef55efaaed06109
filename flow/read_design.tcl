set constraints_script [file join [file dirname [info script]] read_constraints.tcl]
set timing_corner_names {SS slow FF fast}

# The constraints and the platform's RC table are sourced at the global
# level, where the constraints' conditions and the stage's later steps look
# for their variables.
proc read_design {design_file args} {
    global threads lef_files corner_lib_files timing_corner_names design dont_use_cells
    global platform_dir signal_layers clock_layers constraints_script
    set corners SS
    set constraints 1
    set wires 0
    while {[llength $args] > 0} {
        set args [lassign $args option]
        switch -- $option {
            -corners {
                set args [lassign $args corners]
            }
            -no_constraints {
                set constraints 0
            }
            -wires {
                set wires 1
            }
            default {
                error "read_design: unknown option $option"
            }
        }
    }
    set netlist [expr {[file extension $design_file] eq ".v"}]

    set_thread_count $threads

    # cell and macro abstracts
    if {$netlist} {
        foreach file $lef_files {
            read_lef $file
        }
    }

    # libraries
    # a single corner stays the session's default one; several become named
    # timing corners, slow for SS and fast for FF
    if {[llength $corners] == 1} {
        foreach file [dict get $corner_lib_files $corners] {
            read_liberty $file
        }
    } else {
        define_corners {*}[lmap corner $corners {dict get $timing_corner_names $corner}]
        foreach corner $corners {
            foreach file [dict get $corner_lib_files $corner] {
                read_liberty -corner [dict get $timing_corner_names $corner] $file
            }
        }
    }

    # design
    if {$netlist} {
        read_verilog $design_file
        link_design $design
    } else {
        read_db $design_file
    }

    # constraints and dont-use cells
    if {$constraints} {
        uplevel #0 [list source $constraints_script]
    }
    set_dont_use $dont_use_cells

    # wire parasitics and routing layers
    if {$wires} {
        uplevel #0 [list source $platform_dir/setRC.tcl]
        set_routing_layers -signal $signal_layers -clock $clock_layers
    }
}

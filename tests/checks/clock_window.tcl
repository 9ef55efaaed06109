set title "clock window"
source [file join [file dirname [info script]] flat_design.tcl]

# the clock's arrival at a pin, midway between early and late
proc arrival_at {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

# ASAP7's flops have an inverted output only, so inverters count as buffers
proc is_buffer {inst} {
    set lib_cell [get_lib_cells -quiet -of_objects $inst]
    expr {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])}
}

set registers {}
foreach cell [all_registers -edge_triggered -cells] {
    dict set registers [get_full_name $cell] 1
}

# the registers that drive a pin through buffers and inverters alone
proc driving_registers {pin} {
    set found {}
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [$driver instance]
        if {[dict exists $::registers [get_full_name $inst]]} {
            lappend found [get_full_name $inst]
        } elseif {[is_buffer $inst]} {
            foreach input [get_pins -of_objects $inst -filter "direction == input"] {
                lappend found {*}[driving_registers $input]
            }
        }
    }
    return $found
}

# the registers whose data inputs a pin reaches through buffers and inverters alone
proc loading_registers {pin} {
    set found {}
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set inst [$load instance]
        if {[dict exists $::registers [get_full_name $inst]] && ![get_property $load is_clock]} {
            lappend found [get_full_name $inst]
        } elseif {[is_buffer $inst]} {
            foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                lappend found {*}[loading_registers $output]
            }
        }
    }
    return $found
}

# the hub registers that face the macro
set macro u_phy
check "$session facing registers" {
    set facing {}
    set alone {}
    foreach pin [get_pins -filter "direction == input && name != clk" $macro/*] {
        set found [driving_registers $pin]
        if {![llength $found]} {
            lappend alone [get_full_name $pin]
        }
        lappend facing {*}$found
    }
    foreach pin [get_pins -filter "direction == output" $macro/*] {
        set found [loading_registers $pin]
        if {![llength $found]} {
            lappend alone [get_full_name $pin]
        }
        lappend facing {*}$found
    }
    set facing [lsort -unique $facing]
    list [expr {[llength $facing] > 0}] [format "%d registers; %d pins with other logic before their registers (%s)" \
        [llength $facing] [llength $alone] [join [lrange $alone 0 3] {, }]]
}

# the macro's clock pin against the facing registers
check "$session macro clock lead" {
    set macro_arrival [arrival_at [get_pins $macro/clk]]
    set facing_arrivals [lmap inst $facing {arrival_at [get_pins $inst/CLK]}]
    set facing_mean [expr {[tcl::mathop::+ {*}$facing_arrivals] / [llength $facing_arrivals]}]
    set lead [expr {$facing_mean - $macro_arrival}]
    list [expr {$lead >= 30 && $lead <= 60}] [format "%.1f ps before the facing registers' mean %.1f ps (30 to 60)" \
        $lead $facing_mean]
}
check "$session macro clock window" {
    set least [tcl::mathfunc::min {*}$facing_arrivals]
    set most [tcl::mathfunc::max {*}$facing_arrivals]
    set spread [expr {max($most - $macro_arrival, $macro_arrival - $least)}]
    list [expr {$spread <= 80}] [format "macro %.1f ps, facing registers %.1f to %.1f ps, %.1f ps apart at most (80)" \
        $macro_arrival $least $most $spread]
}

# insertion delay to every register of both levels
foreach clock {clk ring_clk} {
    check "$session insertion $clock" {
        set latest 0
        set latest_pin none
        set count 0
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            if {![string match *_ASAP7_75t_* [get_property [$pin instance] ref_name]]} {
                continue
            }
            set arrival [arrival_at $pin]
            incr count
            if {$arrival > $latest} {
                set latest $arrival
                set latest_pin [get_full_name $pin]
            }
        }
        if {$count == 0} {
            error "no register of $clock"
        }
        list [expr {$latest <= 600}] [format "latest %.1f ps at %s, %d registers (600)" $latest $latest_pin $count]
    }
}

finish "$title $session"

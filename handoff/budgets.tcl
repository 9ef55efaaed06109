set title "budgets"
source [file join [file dirname [info script]] .. tests checks flat_design.tcl]

set side [expr {$corner eq "SS" ? "max" : "min"}]
set report_stem $work_dir/budgets_${mode}_$corner
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

# a timer figure in ps, or empty where the timer has none
proc figure {object property} {
    set value [get_property $object $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return {}
    }
    return $value
}

# the slice's port delays, read from its own constraints of this mode
# The SDC is run in a child interpreter that records the port delays, case
# values, setup false paths, clock period and uncertainty, and ignores the rest.
check "$session slice constraints" {
    set slice_sdc [input_file constraints/amc_slice_$mode.sdc]
    set reader [interp create]
    $reader eval {
        set recorded {}
        proc unknown {args} {
            return {}
        }
        proc get_ports {patterns} {
            lmap pattern $patterns {string cat port: $pattern}
        }
        proc get_clocks {patterns} {
            lmap pattern $patterns {string cat clock: $pattern}
        }
        proc at_mean_arrival {clock} {
            list -clock $clock
        }
        proc options {arguments} {
            set found {}
            set positional {}
            for {set index 0} {$index < [llength $arguments]} {incr index} {
                set word [lindex $arguments $index]
                if {$word in {-clock -reference_pin -name -period -waveform -from -to}} {
                    incr index
                    dict set found $word [lindex $arguments $index]
                } elseif {[string match -* $word] && ![string is double -strict $word]} {
                    dict set found $word 1
                } else {
                    lappend positional $word
                }
            }
            list $found $positional
        }
        proc port_delay {kind arguments} {
            lassign [options $arguments] found positional
            lassign $positional delay objects
            set sides {}
            foreach side {max min} {
                if {[dict exists $found -$side]} {
                    lappend sides $side
                }
            }
            if {![llength $sides]} {
                set sides {max min}
            }
            foreach object $objects {
                foreach side $sides {
                    lappend ::recorded [list $kind [string range $object 5 end] $side $delay]
                }
            }
        }
        proc set_input_delay {args} {
            port_delay input $args
        }
        proc set_output_delay {args} {
            port_delay output $args
        }
        proc set_case_analysis {value objects} {
            foreach object $objects {
                lappend ::recorded [list case [string range $object 5 end] $value]
            }
        }
        proc set_false_path {args} {
            lassign [options $args] found
            if {[dict exists $found -from] && ![dict exists $found -hold]} {
                foreach object [dict get $found -from] {
                    if {[string match port:* $object]} {
                        lappend ::recorded [list false_setup [string range $object 5 end]]
                    }
                }
            }
        }
        proc create_clock {args} {
            lassign [options $args] found
            lappend ::recorded [list period [dict get $found -period]]
        }
        proc set_clock_uncertainty {args} {
            lassign [options $args] found positional
            foreach side {setup hold} {
                if {[dict exists $found -$side]} {
                    lappend ::recorded [list uncertainty $side [lindex $positional 0]]
                }
            }
        }
    }
    # the sign-off helper that the SDC sources is replaced by at_mean_arrival above
    $reader eval [list set constraints_dir [file normalize [file dirname $slice_sdc]]]
    $reader eval {
        rename source original_source
        proc source {path} {
            if {[file normalize [file dirname $path]] eq $::constraints_dir} {
                uplevel #0 [list original_source $path]
            }
        }
    }
    $reader eval [list source $slice_sdc]
    set recorded [$reader eval {set recorded}]
    interp delete $reader

    set budget {}
    set period {}
    set uncertainty {}
    foreach item $recorded {
        switch [lindex $item 0] {
            input - output {
                lassign $item kind pattern delay_side delay
                dict set budget $pattern $kind $delay_side $delay
            }
            case {
                dict set budget [lindex $item 1] case [lindex $item 2]
            }
            false_setup {
                dict set budget [lindex $item 1] false_setup 1
            }
            period {
                set period [lindex $item 1]
            }
            uncertainty {
                dict set uncertainty [lindex $item 1] [lindex $item 2]
            }
        }
    }
    if {![string is double -strict $period] || ![dict exists $uncertainty setup] || ![dict exists $uncertainty hold]} {
        error "no clock period or uncertainty in $slice_sdc"
    }
    list 1 "[dict size $budget] port patterns, period $period ps, uncertainty [dict get $uncertainty setup]/[dict get $uncertainty hold] ps"
}
if {$failures} {
    finish "$title $session"
}

# the budget of a slice port: the last pattern of its constraints that names it
proc port_budget {port} {
    set base [regsub {\[\d+\]$} $port {}]
    set found {}
    dict for {pattern entry} $::budget {
        if {[string match $pattern $port] || [string match $pattern $base]} {
            set found [dict merge $found $entry]
        }
    }
    return $found
}

# where each slice sits, from the top's layout
check "$session placement" {
    set top_def [input_file $top_out/layout/final.def]
    set placement {}
    foreach line [split [exec grep -E {^ *- u_slice[0-9] amc_slice } $top_def] \n] {
        if {![regexp {^ *- (u_slice\d) amc_slice \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+) ;} $line -> slice x y orientation]} {
            error "cannot parse '$line'"
        }
        dict set placement $slice "$orientation at ($x, $y)"
    }
    foreach slice $slices {
        if {![dict exists $placement $slice]} {
            error "$slice is not placed in $top_def"
        }
    }
    list 1 [join [lmap slice $slices {string cat $slice " " [dict get $placement $slice]}] {, }]
}

# The reference of a slice's port delays is the mean clock arrival of its
# standard-cell registers in this context, each taken midway between early and
# late, the point from which the slice's own constraints count them.
check "$session slice clock arrival" {
    set totals {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set inst [$pin instance]
        set name [get_full_name $inst]
        if {![regexp {^(u_slice\d)/} $name -> slice] || ![string match *_ASAP7_75t_* [get_property $inst ref_name]]} {
            continue
        }
        set early [figure $pin arrival_min_rise]
        set late [figure $pin arrival_max_rise]
        if {$early eq {} || $late eq {}} {
            error "no clock arrival at [get_full_name $pin]"
        }
        if {![dict exists $totals $slice]} {
            dict set totals $slice {0.0 0}
        }
        lassign [dict get $totals $slice] sum count
        dict set totals $slice [list [expr {$sum + ($early + $late) / 2.0}] [incr count]]
    }
    set reference {}
    foreach slice $slices {
        if {![dict exists $totals $slice]} {
            error "no register of $slice reached by clk"
        }
        lassign [dict get $totals $slice] sum count
        dict set reference $slice [expr {$sum / $count}]
    }
    list 1 [join [lmap slice $slices {format "%s %.1f ps (%d registers)" $slice [dict get $reference $slice] \
        [lindex [dict get $totals $slice] 1]}] {, }]
}
if {$failures} {
    finish "$title $session"
}

# the leaf pins and top ports of a net, through the slice pins other than the
# one it is reached from
proc net_ends {net from} {
    set found {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_full_name $pin] eq $from} {
            continue
        }
        if {[get_property $pin is_hierarchical]} {
            set inner [get_nets -quiet [get_full_name $pin]]
            if {$inner eq ""} {
                error "no net inside [get_full_name $pin]"
            }
            lappend found {*}[net_ends $inner [get_full_name $pin]]
        } else {
            lappend found [list pin $pin [get_property $pin direction]]
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        lappend found [list port $port [get_property $port direction]]
    }
    return $found
}

# The figures at a slice pin. Its arrival is the arrival at the leaf pin that
# drives its net, which is the time the timer gives a hierarchical pin in a
# path. Its slack is the worst slack of the net's loads across the boundary,
# so only paths through the pin count, and its required time is the arrival
# plus (setup) or less (hold) that slack.
proc pin_figures {slice port direction} {
    set hierarchical $slice/$port
    set outer [get_nets -quiet -of_objects [get_pins $hierarchical]]
    set inner [get_nets -quiet $hierarchical]
    if {$outer eq "" || $inner eq ""} {
        error "no net on both sides of $hierarchical"
    }
    set outer_ends [net_ends $outer $hierarchical]
    set inner_ends [net_ends $inner $hierarchical]
    set outer_pins [lsearch -all -inline -index 0 $outer_ends pin]
    set outer_ports [lsearch -all -inline -index 0 $outer_ends port]
    if {$direction eq "input"} {
        set drivers [lsearch -all -inline -index 2 $outer_pins output]
        set ports [lsearch -all -inline -index 2 $outer_ports input]
        set loads [lsearch -all -inline -index 2 $inner_ends input]
    } else {
        set drivers [lsearch -all -inline -index 2 $inner_ends output]
        set ports {}
        set loads [lsearch -all -inline -index 2 $outer_pins input]
        lappend loads {*}[lsearch -all -inline -index 2 $outer_ports output]
    }
    if {[llength $ports]} {
        error "$hierarchical is driven straight from a top port"
    }
    if {[llength $drivers] != 1} {
        error "$hierarchical has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0 1]
    set worst {}
    foreach edge {rise fall} {
        set arrival [figure $driver arrival_${::side}_$edge]
        set slack {}
        foreach load $loads {
            set value [figure [lindex $load 1] slack_${::side}_$edge]
            if {$value ne {} && ($slack eq {} || $value < $slack)} {
                set slack $value
            }
        }
        if {$arrival eq {} || $slack eq {}} {
            continue
        }
        set required [expr {$::side eq "max" ? $arrival + $slack : $arrival - $slack}]
        lappend worst [list $edge $arrival $required $slack]
    }
    return $worst
}

# Each figure becomes the port delay that the context gives, counted from the
# slice's reference as the slice's constraints count theirs:
#   input, setup   arrival - reference
#   input, hold    arrival - reference
#   output, setup  period + reference - setup uncertainty - required
#   output, hold   reference + hold uncertainty - required
# The margin is the budget less that delay for setup, and the delay less the
# budget for hold, so a negative margin is a context that the slice was not
# signed off for.
proc context_delay {direction reference arrival required} {
    if {$direction eq "input"} {
        return [expr {$arrival - $reference}]
    }
    if {$::side eq "max"} {
        return [expr {$::period + $reference - [dict get $::uncertainty setup] - $required}]
    }
    return [expr {$reference + [dict get $::uncertainty hold] - $required}]
}

# the port groups: ports of one prefix, direction and budget
set slice_ports {}
foreach port [get_pins u_slice0/*] {
    set name [get_name $port]
    if {$name eq "clk"} {
        continue
    }
    lappend slice_ports [list $name [get_property $port direction]]
}

check "$session port groups" {
    set groups {}
    set port_group {}
    foreach item $slice_ports {
        lassign $item name direction
        set entry [port_budget $name]
        set kind [expr {$direction eq "input" ? "input" : "output"}]
        set budget_texts {}
        foreach budget_side {max min} {
            if {[dict exists $entry case]} {
                lappend budget_texts "held at [dict get $entry case]"
            } elseif {$budget_side eq "max" && [dict exists $entry false_setup]} {
                lappend budget_texts "false path"
            } elseif {[dict exists $entry $kind $budget_side]} {
                lappend budget_texts [dict get $entry $kind $budget_side]
            } else {
                error "$name has no $kind $budget_side delay in the slice's constraints"
            }
        }
        set prefix [lindex [split $name _] 0]
        set key [list $prefix $direction {*}$budget_texts]
        dict lappend groups $key [regsub {\[\d+\]$} $name {}]
        dict set port_group $name $key
    }

    # a group is named by its port, by its prefix when it holds every port of
    # that prefix and direction, or else by its ports
    set labels {}
    dict for {key names} $groups {
        lassign $key prefix direction
        set names [lsort -unique $names]
        set kin {}
        dict for {other other_names} $groups {
            if {[lindex $other 0] eq $prefix && [lindex $other 1] eq $direction} {
                lappend kin {*}$other_names
            }
        }
        if {[llength $names] == 1} {
            dict set labels $key [lindex $names 0]
        } elseif {[llength [lsort -unique $kin]] == [llength $names]} {
            dict set labels $key ${prefix}_*
        } else {
            dict set labels $key [join $names ,]
        }
    }
    list 1 "[llength $slice_ports] ports of u_slice0 in [dict size $groups] groups"
}
if {$failures} {
    finish "$title $session"
}

# every pin of every slice
set pins_channel [open $report_stem.pins.csv w]
puts $pins_channel "slice,port,direction,budget_ps,edge,arrival_ps,required_ps,slack_ps,context_delay_ps,margin_ps"
set results {}
foreach slice $slices {
    check "$session $slice pins" {
        set slice_reference [dict get $reference $slice]
        foreach key [dict keys $labels] {
            dict set results $slice $key {count 0 timed {}}
        }
        foreach item $slice_ports {
            lassign $item name direction
            set key [dict get $port_group $name]
            set group [dict get $results $slice $key]
            dict incr group count
            set budget_text [lindex $key [expr {$side eq "max" ? 2 : 3}]]
            if {[string is double -strict $budget_text]} {
                foreach figures [pin_figures $slice $name $direction] {
                    lassign $figures edge arrival required slack
                    set delay [context_delay $direction $slice_reference $arrival $required]
                    set margin [expr {$side eq "max" ? $budget_text - $delay : $delay - $budget_text}]
                    puts $pins_channel [format "%s,%s,%s,%s,%s,%.2f,%.2f,%.2f,%.2f,%.2f" $slice $name $direction \
                        $budget_text $edge $arrival $required $slack $delay $margin]
                    if {![dict exists $group margin] || $margin < [dict get $group margin]} {
                        dict set group margin $margin
                        dict set group delay $delay
                        dict set group pin $name
                        dict set group arrival $arrival
                        dict set group required $required
                    }
                    if {![dict exists $group slack] || $slack < [dict get $group slack]} {
                        dict set group slack $slack
                    }
                    dict set group timed $name 1
                }
            }
            dict set results $slice $key $group
        }
        set timed 0
        foreach group [dict values [dict get $results $slice]] {
            incr timed [dict size [dict get $group timed]]
        }
        list [expr {$timed > 0}] "$timed of [llength $slice_ports] pins timed"
    }
}
close $pins_channel

# the worst figure of each group, one line a slice and group
set groups_channel [open $report_stem.groups w]
puts $groups_channel [join {slice group direction budget_max_ps budget_min_ps pins timed context_delay_ps margin_ps
    arrival_ps required_ps flat_slack_ps worst_pin} \t]
foreach slice $slices {
    check "$session $slice budgets" {
        set worst {}
        dict for {key group} [dict get $results $slice] {
            lassign $key prefix direction budget_max budget_min
            set timed [dict size [dict get $group timed]]
            set line [list $slice [dict get $labels $key] $direction $budget_max $budget_min [dict get $group count] $timed]
            if {$timed} {
                lappend line {*}[lmap field {delay margin arrival required slack} {format %.2f [dict get $group $field]}] \
                    [dict get $group pin]
                if {$worst eq {} || [dict get $group margin] < [lindex $worst 0]} {
                    set worst [list [dict get $group margin] [dict get $labels $key] [dict get $group pin]]
                }
            } else {
                lappend line - - - - - -
            }
            puts $groups_channel [join $line \t]
        }
        if {$worst eq {}} {
            error "no group of $slice is timed"
        }
        lassign $worst margin label pin
        list [expr {$margin >= 0}] [format "worst margin %.2f ps at %s (%s), %s" $margin $label $pin \
            [dict get $placement $slice]]
    }
}
close $groups_channel

finish "$title $session"

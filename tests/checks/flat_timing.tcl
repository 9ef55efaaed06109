set title "flat timing"
source [file join [file dirname [info script]] flat_design.tcl]

set report_stem $work_dir/flat_timing_${mode}_$corner

# worst and total negative slack over both levels
foreach {side label} {max setup min hold} {
    check "$session $label" {
        set worst [report_figure [list report_worst_slack -$side -digits 2] "worst slack $side (\\S+)"]
        set total [report_figure [list report_tns -$side -digits 2] "tns $side (\\S+)"]
        list [expr {$worst >= 0}] "WNS $worst ps, TNS $total ps"
    }
}
with_output_to_variable text {report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 2}
with_output_to_variable hold_text {report_checks -path_delay min -group_path_count 5 -digits 2}
set channel [open $report_stem.paths.rpt w]
puts $channel $text$hold_text
close $channel

# the macro's interface, from the timer's slack at each of its pins
# The slack at an input pin is its setup or hold check. At an output pin it is
# the worst path through the pin into the capture registers.
proc pin_slacks {pins property} {
    set timed {}
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
            lappend timed [list $slack [get_full_name $pin]]
        }
    }
    return [lsort -real -index 0 $timed]
}

set macro u_phy
set macro_inputs [get_pins -filter "direction == input && name != clk" $macro/*]
set macro_outputs [get_pins -filter "direction == output" $macro/*]
foreach {group pins} [list inputs $macro_inputs outputs $macro_outputs] {
    foreach {property label} {slack_max setup slack_min hold} {
        check "$session macro $group $label" {
            if {![llength $pins]} {
                error "$macro has no $group"
            }
            set timed [pin_slacks $pins $property]
            if {![llength $timed]} {
                error "none of the [llength $pins] pins of $macro is timed"
            }
            lassign [lindex $timed 0] worst pin
            list [expr {$worst >= 0}] [format "worst %.2f ps at %s, %d of %d pins timed" $worst $pin \
                [llength $timed] [llength $pins]]
        }
    }
}

# the worst paths at the macro's pins, for the record
# The report runs outside this script's scope, so its command is built with
# the values in it, and an empty report fails.
check "$session macro paths" {
    set channel [open $report_stem.macro.rpt w]
    set written 0
    foreach side {max min} {
        foreach {option pins} [list -to $macro_inputs -through $macro_outputs] {
            with_output_to_variable text [list report_checks -path_delay $side $option $pins -digits 2]
            if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
                close $channel
                error "no $side path $option the pins of $macro"
            }
            puts $channel $text
            incr written
        }
    }
    close $channel
    list 1 "$written worst paths in [file tail $report_stem.macro.rpt]"
}

finish "$title $session"

set directory [lindex $argv 0]
set sessions {func_SS func_FF shift_SS shift_FF}
set header {slice group direction budget_max_ps budget_min_ps pins timed context_delay_ps margin_ps arrival_ps
    required_ps flat_slack_ps worst_pin}
set failures 0
set unread 0
set verdicts {}

# a session or figure that cannot be read, as against a margin that fails
proc fail {message} {
    puts "FAIL budgets: $message"
    incr ::unread
}

# the last line of each session, then its groups
set rows {}
foreach session $sessions {
    lassign [split $session _] mode corner
    set log $directory/budgets_$session.log
    set groups_file $directory/budgets_$session.groups
    if {![file readable $log] || ![file readable $groups_file]} {
        fail "$session has no log or group file in $directory"
        continue
    }
    set channel [open $log]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    if {![regexp "^(PASS|FAIL) budgets $mode $corner: (\\d+) failed$" [lindex $lines end] -> verdict count]} {
        fail "$session ended without its result: '[lindex $lines end]'"
        continue
    }
    foreach line $lines {
        if {[regexp {^(PASS|FAIL) } $line]} {
            lappend verdicts $line
        }
    }
    if {$verdict eq "FAIL"} {
        incr failures
    }

    set channel [open $groups_file]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    if {[lindex $lines 0] ne [join $header \t]} {
        fail "$groups_file does not start with its header"
        continue
    }
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != [llength $header]} {
            fail "unparsed line in $groups_file: '$line'"
            continue
        }
        lassign $fields slice group direction budget_max budget_min pins timed delay margin arrival required slack pin
        set numbers [list $pins $timed]
        if {$timed > 0} {
            lappend numbers $delay $margin $arrival $required $slack
        }
        set budgets_valid [lmap budget [list $budget_max $budget_min] {
            expr {[string is double -strict $budget] || [regexp {^(held at [01]|false path)$} $budget]}
        }]
        if {![regexp {^u_slice\d$} $slice] || $direction ni {input output} || 0 in $budgets_valid
                || [lsearch -not [lmap number $numbers {string is double -strict $number}] 1] >= 0} {
            fail "unparsed line in $groups_file: '$line'"
            continue
        }
        dict set rows $mode $slice $group $corner [list $direction $budget_max $budget_min $pins $timed $delay $margin \
            $slack $pin]
    }
}

# one table a slice and mode: setup at SS, hold at FF; in scan shift only
# the scan ports, which that mode is for
proc cell {entry index} {
    set value [lindex $entry $index]
    if {[lindex $entry 4] == 0} {
        return "not timed"
    }
    return [format %.1f $value]
}

set widths {46 3 9 9 9 9 9 9 9 9}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
proc row {values} {
    set cells {}
    foreach value $values width $::widths {
        lappend cells [format "%-${width}s" $value]
    }
    string trimright [join $cells "  "]
}

set output {}
foreach mode {func shift} {
    if {![dict exists $rows $mode]} {
        continue
    }
    dict for {slice groups} [dict get $rows $mode] {
        lappend output "$slice, $mode" "" $rule
        lappend output [row {Group Dir Budget SS Margin Budget FF Margin "Slack SS" "Slack FF"}]
        lappend output [row {"" "" max delay setup min delay hold "" ""}]
        lappend output $rule
        foreach group [lsort [dict keys $groups]] {
            if {$mode eq "shift" && ![string match scan* $group]} {
                continue
            }
            set entry [dict get $groups $group]
            foreach corner {SS FF} {
                if {![dict exists $entry $corner]} {
                    fail "$slice $group has no $mode $corner figures"
                    set $corner {- - - - 0 - - - -}
                } else {
                    set $corner [dict get $entry $corner]
                }
            }
            set direction [expr {[lindex $SS 0] eq "input" ? "in" : "out"}]
            lappend output [row [list $group $direction [lindex $SS 1] [cell $SS 5] [cell $SS 6] [lindex $FF 2] \
                [cell $FF 5] [cell $FF 6] [cell $SS 7] [cell $FF 7]]]
        }
        lappend output $rule ""
    }
}

set channel [open $directory/budgets.rpt w]
puts $channel [join $output \n]
close $channel
puts [join $verdicts \n]
# exit 1 where every session was read and some margin fails, 2 where
# something could not be read
set total [expr {$failures + $unread}]
puts "[expr {$total == 0 ? "PASS" : "FAIL"}] budgets: $total failed ($unread unread), tables in $directory/budgets.rpt"
exit [expr {$unread > 0 ? 2 : ($failures > 0 ? 1 : 0)}]

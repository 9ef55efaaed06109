set title "flat paths"
source [file join [file dirname [info script]] .. tests checks flat_design.tcl]

set side [expr {$corner eq "SS" ? "max" : "min"}]
set check_name [expr {$side eq "max" ? "setup" : "hold"}]
set report_stem $work_dir/flat_paths_${mode}_$corner
set path_count 5
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

# the text of a report; an error of the timer stops the check
proc report_text {command} {
    sta::redirect_string_begin
    set status [catch {uplevel #0 $command} result]
    set text [sta::redirect_string_end]
    if {$status == 1} {
        error "[lindex $command 0] failed: $result"
    }
    return $text
}

# one path of a full report with its clocks expanded and its input pins shown,
# as {start end start_clock end_clock slack cell wire skew text}
# Every line must be one the timer writes for a path, or the path fails.
proc parse_path {text} {
    set start {}
    set end {}
    set clocks {}
    set sections {}
    set section -1
    set slack {}
    foreach line [split $text \n] {
        set number {(-?\d+\.\d+)}
        if {[regexp {^Startpoint: (\S+)(?: \((.*)\))?$} $line -> start note]} {
            set clock {}
            regexp {clock(?:ed by)? (\S+)$} $note -> clock
            dict set clocks start $clock
        } elseif {[regexp {^Endpoint: (\S+)(?: \((.*)\))?$} $line -> end note]} {
            set clock {}
            regexp {clock(?:ed by)? (\S+)$} $note -> clock
            dict set clocks end $clock
        } elseif {[regexp {^(Path Group|Path Type): } $line] || [regexp {^\s*Delay\s+Time\s+Description$} $line]
                || [regexp {^-+$} $line] || [string trim $line] eq ""} {
            continue
        } elseif {[regexp "^\\s*$number\\s+$number\\s+(\[\\^v\])\\s+(\\S+) \\((.*)\\)$" $line -> delay time edge pin cell]} {
            if {$section < 0} {
                set section 0
            }
            dict lappend sections $section [list pin $delay $time $pin $cell]
        } elseif {[regexp "^\\s*$number\\s+$number\\s+(?:\[\\^v\]\\s+)?(clock \\S+ \\((?:rise|fall) edge\\)|clock source latency|clock network delay \\((?:propagated|ideal)\\)|input external delay|output external delay|clock uncertainty|clock reconvergence pessimism|library (?:setup|hold|recovery|removal) time|max_delay|min_delay|time borrowed from endpoint)$" \
                $line -> delay time label]} {
            if {[string match "clock * edge)" $label] || ($label in {max_delay min_delay} && $section == 0)} {
                incr section
            } elseif {$section < 0} {
                set section 0
            }
            dict lappend sections $section [list label $delay $time $label]
        } elseif {[regexp "^\\s*$number\\s+data (arrival|required) time$" $line]} {
            continue
        } elseif {[regexp "^\\s*$number\\s+slack \\((MET|VIOLATED)\\)$" $line -> slack]} {
            continue
        } else {
            error "unparsed line in a path report: '$line'"
        }
    }
    if {$start eq {} || $end eq {} || $slack eq {} || ![dict exists $sections 0]} {
        error "incomplete path report from $start to $end"
    }

    # the launching section: clock path, then data path
    set launch {}
    set data {}
    set edge_time 0.0
    set in_data 0
    foreach row [dict get $sections 0] {
        lassign $row kind delay time name cell
        if {$kind eq "label"} {
            if {[string match "clock * edge)" $name]} {
                set edge_time $time
            } elseif {$name eq "input external delay"} {
                set in_data 1
            }
            continue
        }
        if {$in_data} {
            lappend data $row
            continue
        }
        set launch $time
        if {[string first $start/ $name] == 0} {
            set in_data 1
        }
    }
    if {![llength $data]} {
        error "no data path from $start to $end"
    }

    # The first data pin is the start's own output (its delay is the
    # register's, the macro's or the port's driver); after it the rows take
    # turns: a load pin (wire) and the output of its cell.
    set cell 0.0
    set wire 0.0
    set index 0
    foreach row [lrange $data 1 end] {
        lassign $row kind delay
        if {$index % 2 == 0} {
            set wire [expr {$wire + $delay}]
        } else {
            set cell [expr {$cell + $delay}]
        }
        incr index
    }
    if {$index % 2 == 0} {
        error "path from $start to $end does not end on a load pin"
    }
    lassign [lindex $data 0] kind first_delay
    if {[lindex [lindex $data 0] 4] ne "in"} {
        set cell [expr {$cell + $first_delay}]
    }

    # the capturing section: the clock path to the end's clock pin or the
    # reference pin of its output delay, then the pessimism removed
    set skew {}
    if {[dict exists $sections 1] && $launch ne {}} {
        set capture {}
        set capture_edge {}
        set removed 0.0
        foreach row [dict get $sections 1] {
            lassign $row kind delay time name
            if {$kind eq "pin"} {
                set capture $time
            } elseif {[string match "clock * edge)" $name]} {
                set capture_edge $time
            } elseif {$name eq "clock reconvergence pessimism"} {
                set removed $delay
            }
        }
        if {$capture ne {} && $capture_edge ne {}} {
            set skew [expr {($capture - $capture_edge + $removed) - ($launch - $edge_time)}]
        }
    }
    set start_pin [lindex [lindex $data 0] 3]
    set end_pin [lindex [lindex $data end] 3]
    list $start_pin $end_pin [dict get $clocks start] [dict get $clocks end] $slack $cell $wire $skew $text
}

# the largest of the path's cell delays, wire delays and clock skew
proc dominant {cell wire skew} {
    set note cell
    set largest $cell
    if {$wire > $largest} {
        set note wire
        set largest $wire
    }
    if {$skew ne {} && abs($skew) > $largest} {
        set note skew
    }
    return $note
}

# the group of a path, from where its ends lie and which clocks time it
proc place_of {name} {
    if {[regexp {^(u_slice\d)/} $name]} {
        return slice
    }
    if {[regexp {^u_phy(/|$)} $name]} {
        return macro
    }
    return top
}

proc group_of {path} {
    lassign $path start end start_clock end_clock
    if {"ring_clk" in [list $start_clock $end_clock]} {
        return ring
    }
    set from [place_of $start]
    set to [place_of $end]
    if {$from eq "slice" && $to eq "slice"} {
        if {[lindex [split $start /] 0] eq [lindex [split $end /] 0]} {
            return "inside a slice"
        }
        return "slice to slice"
    }
    if {$from eq "top" && $to eq "top"} {
        return "inside the top"
    }
    return "$from to $to"
}

# the queries, each for the worst paths through the objects of one group
set slice_inputs {}
set slice_outputs {}
foreach slice $slices {
    foreach pin [get_pins $slice/*] {
        if {[get_name $pin] eq "clk"} {
            continue
        }
        if {[get_property $pin direction] eq "output"} {
            lappend slice_outputs $pin
        } else {
            lappend slice_inputs $pin
        }
    }
}
set macro u_phy
set queries {}
foreach slice $slices {
    set cells [get_cells $slice/*]
    lappend queries "inside a slice" [list -from $cells -to $cells]
}
lappend queries "slice to top" [list -through $slice_outputs]
lappend queries "top to slice" [list -through $slice_inputs]
lappend queries "top to macro" [list -to [get_pins -filter "direction == input && name != clk" $macro/*]]
lappend queries "macro to top" [list -through [get_pins -filter "direction == output" $macro/*]]
lappend queries ring [list -from [get_clocks ring_clk]]
lappend queries ring [list -to [get_clocks ring_clk]]

set found {}
set seen {}
foreach {group arguments} $queries {
    check "$session query $group" {
        set text [report_text [concat report_checks $arguments -path_delay $side -group_path_count [expr {2 * $path_count}] \
            -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack -format full_clock_expanded \
            -fields input_pin -digits 2 -no_line_splits]]
        set blocks [regexp -all -inline -indices {(?n)^Startpoint: } $text]
        set lead [string trim [string range $text 0 [expr {[llength $blocks] ? [lindex $blocks 0 0] - 1 : "end"}]]]
        if {$lead ni {"" "No paths found."}} {
            error "unparsed report text '[string range $lead 0 80]'"
        }
        set count 0
        foreach {first} [lmap pair $blocks {lindex $pair 0}] next [lrange [lmap pair $blocks {lindex $pair 0}] 1 end] {
            set last [expr {$next eq {} ? [string length $text] - 1 : $next - 1}]
            set path [parse_path [string trimright [string range $text $first $last]]]
            set key [lrange $path 0 1]
            if {[dict exists $seen $key]} {
                continue
            }
            dict set seen $key 1
            dict lappend found [group_of $path] $path
            incr count
        }
        list 1 "$count paths"
    }
}

# the worst paths of each group, with a summary table ahead of the full reports
set groups {"inside a slice" "slice to top" "top to slice" "top to macro" "macro to top" ring}
foreach group [dict keys $found] {
    if {$group ni $groups} {
        lappend groups $group
    }
}
set summary {}
set details {}
foreach group $groups {
    check "$session $group" {
        if {![dict exists $found $group]} {
            error "no path found"
        }
        set paths [lrange [lsort -real -index 4 [dict get $found $group]] 0 [expr {$path_count - 1}]]
        lappend summary "$group ($mode $corner, $check_name)" \
            [format "  %9s  %-5s  %8s  %8s  %8s  %s" slack note cell wire skew "start -> end"]
        foreach path $paths {
            lassign $path start end start_clock end_clock slack cell wire skew text
            set skew_text -
            if {$skew ne {}} {
                set skew_text [format %.2f $skew]
            }
            lappend summary [format "  %9.2f  %-5s  %8.2f  %8.2f  %8s  %s -> %s" $slack [dominant $cell $wire $skew] \
                $cell $wire $skew_text $start $end]
            lappend details "$group ($mode $corner, $check_name)" $text ""
        }
        lappend summary ""
        set worst [lindex $paths 0]
        if {$group eq "inside a slice"} {
            set by_slice {}
            foreach path [dict get $found $group] {
                set slice [lindex [split [lindex $path 0] /] 0]
                if {![dict exists $by_slice $slice] || [lindex $path 4] < [dict get $by_slice $slice]} {
                    dict set by_slice $slice [lindex $path 4]
                }
            }
            set extra ", [join [lmap slice [lsort [dict keys $by_slice]] {format "%s %.2f" $slice [dict get $by_slice $slice]}] {, }]"
        } else {
            set extra ""
        }
        list [expr {[lindex $worst 4] >= 0}] [format "worst %s slack %.2f ps, %s -> %s, %d paths%s" $check_name \
            [lindex $worst 4] [lindex $worst 0] [lindex $worst 1] [llength $paths] $extra]
    }
}

set channel [open $report_stem.rpt w]
puts $channel [join $summary \n]
puts $channel [join $details \n]
close $channel

finish "$title $session"

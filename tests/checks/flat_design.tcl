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

proc finish {title} {
    puts "[expr {$::failures == 0 ? "PASS" : "FAIL"}] $title: $::failures failed"
    exit [expr {$::failures == 0 ? 0 : 1}]
}

proc input_file {path} {
    if {![file readable $path]} {
        error "missing input $path"
    }
    return $path
}

# a figure from a line of a report that the timer prints
proc report_figure {command pattern} {
    with_output_to_variable text $command
    if {![regexp $pattern $text -> figure] || ![string is double -strict $figure]} {
        error "no figure in the output of '$command': [string trim $text]"
    }
    return $figure
}

# inputs
foreach name {FLAT_CORNER FLAT_MODE FLAT_TOP FLAT_SLICE} {
    if {![info exists env($name)]} {
        report 0 "$title inputs" "could not run: $name is not set"
        finish $title
    }
}
set corner $env(FLAT_CORNER)
set mode $env(FLAT_MODE)
set top_out $env(FLAT_TOP)
set slice_out $env(FLAT_SLICE)
set session "$mode $corner"
set work_dir build/checks/own
if {[info exists env(FLAT_REPORTS)]} {
    set work_dir $env(FLAT_REPORTS)
}

check "$session inputs" {
    if {$corner ni {SS FF}} {
        error "corner $corner is neither SS nor FF"
    }
    set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set lib_files {}
    foreach vt {RVT LVT SLVT} {
        foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                OA_%s_%s_nldm_211120.lib.gz} {
            lappend lib_files [input_file $lib_dir/asap7sc7p5t_[format $group $vt $corner]]
        }
    }
    lappend lib_files [input_file $lib_dir/fakeregfile_64x64.lib]
    lappend lib_files [input_file views/hbm_mc_phy_[string tolower $corner].lib]
    set sdc_file [input_file constraints/emory_amc_$mode.sdc]
    set netlists [list [input_file $slice_out/layout/final.v] [input_file $top_out/layout/final.v]]
    set slice_spef [input_file $slice_out/parasitics/$corner.spef]
    set top_spef [input_file $top_out/parasitics/$corner.spef]

    # The kit's clock gate states its clock arcs under the condition ENA or SE.
    # With SE held at 1 in scan shift the timer passed no rising edge through
    # a gate, and a clock pin behind one lost every check. The sequential
    # libraries are read from copies without that condition, written for this
    # session only.
    set copy_dir $work_dir/liberty/[pid]
    file mkdir $copy_dir
    set conditions 0
    foreach vt {RVT LVT SLVT} {
        set name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        set channel [open [input_file $lib_dir/$name]]
        set text [read $channel]
        close $channel
        incr conditions [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
        set channel [open $copy_dir/$name w]
        puts -nonewline $channel $text
        close $channel
        lappend lib_files $copy_dir/$name
    }
    if {$conditions == 0} {
        error "no clock gate condition found in the kit's sequential libraries"
    }
    list 1 "[llength $lib_files] libraries ($conditions clock gate conditions left out), netlists and parasitics of both levels at $corner, $sdc_file"
}
if {$failures} {
    finish "$title $session"
}

# both levels' netlists, with the slices as their own netlist rather than their timing view
check "$session design" {
    foreach lib_file $lib_files {
        read_liberty $lib_file
    }
    file delete -force $copy_dir
    foreach netlist $netlists {
        read_verilog $netlist
    }
    link_design emory_amc
    set slices [lsort [lmap cell [get_cells -filter "ref_name == amc_slice"] {get_full_name $cell}]]
    if {[llength $slices] != 4} {
        error "[llength $slices] instances of amc_slice, not 4"
    }
    set slice_cells [llength [get_cells -filter "ref_name =~ *_ASAP7_75t_*" u_slice0/*]]
    if {$slice_cells == 0} {
        error "u_slice0 holds no standard cell, so the slice's netlist was not linked under it"
    }
    set flat_cells [llength [get_cells -hierarchical -filter "is_hierarchical == 0"]]
    list 1 "$flat_cells leaf instances, $slice_cells in u_slice0, slices [join $slices {, }]"
}
if {$failures} {
    finish "$title $session"
}

# parasitics, constraints with the built tree, then the top's parasitics again
# The SDC asks for the registers' mean clock arrival, after which the timer
# keeps the port nets' reduced models; reading the parasitics again lets the
# SDC's port loads reach them.
check "$session constraints" {
    read_spef $top_spef
    foreach slice $slices {
        read_spef -path $slice $slice_spef
    }
    set ::clock_tree_built 1
    source $sdc_file
    set_propagated_clock [all_clocks]
    read_spef $top_spef
    list 1 "$sdc_file read with clocks propagated"
}
if {$failures} {
    finish "$title $session"
}

# A SPEF that reaches no net of its level only warns, so the drivers left
# without parasitics are counted. The slice's own SPEF leaves 43 of its
# drivers bare, and 1% of the instances is far above that and far below one
# level's share.
check "$session parasitics" {
    with_output_to_variable text report_parasitic_annotation
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
        error "no count in the parasitic annotation report"
    }
    set allowed [expr {$flat_cells / 100}]
    list [expr {$unannotated <= $allowed}] "$unannotated drivers without parasitics (at most $allowed)"
}

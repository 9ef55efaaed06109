proc fail {message} {
    puts stderr "scan: error: $message"
    exit 1
}

if {[llength $argv] < 3 || [llength $argv] > 5} {
    fail "arguments: LEVEL FLOW_DIR OUT_DIR ?SLICE_NETLIST? ?TOP_NETLIST?"
}
lassign $argv level flow_dir out_dir slice_override top_override
if {$level ni {amc_slice emory_amc}} {
    fail "level must be amc_slice or emory_amc, not '$level'"
}
file mkdir $out_dir

# the latest netlist of a level: routed if it was written after the chains were stitched, else placed
proc level_netlist {flow_dir level override} {
    set routed $flow_dir/$level/final.v
    set report $flow_dir/$level/reports/scan_chains.rpt
    if {$override ne ""} {
        set netlist $override
    } elseif {[file exists $routed] && [file exists $report] && [file mtime $routed] >= [file mtime $report]} {
        set netlist $routed
    } else {
        set netlist $flow_dir/$level/4_place.v
    }
    if {![file exists $netlist]} {
        fail "$netlist does not exist: the $level flow has not reached placement"
    }
    return $netlist
}

# chain number to length, from lines such as
# chain 16 clock clk length 812 from scan_in[16] to scan_out[16]
proc read_chains {report} {
    if {![file exists $report]} {
        fail "$report does not exist: the chains of this level are not stitched"
    }
    set chains [dict create]
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {![string match "chain *" $line]} {
            continue
        }
        if {![regexp {^chain (\d+) (?:clock \S+ )?length (\d+) from scan_in\[(\d+)\] to scan_out\[(\d+)\]$} $line \
                -> chain length in out]} {
            close $file
            fail "$report: cannot read '$line'"
        }
        if {$in != $chain || $out != $chain} {
            close $file
            fail "$report: chain $chain runs from scan_in\[$in\] to scan_out\[$out\]"
        }
        dict set chains $chain $length
    }
    close $file
    return $chains
}

set slice_netlist [level_netlist $flow_dir amc_slice $slice_override]
set slice_chains [read_chains $flow_dir/amc_slice/reports/scan_chains.rpt]
foreach chain {0 1 2 3} {
    if {![dict exists $slice_chains $chain]} {
        fail "the slice's chain report has no chain $chain"
    }
}

if {$level eq "amc_slice"} {
    set count 4
    set chains $slice_chains
    set netlists [list $slice_netlist]
    set bench [list tests/scan/tb_scan_slice.sv]
} else {
    # chains 0 to 15 pass through the slices, 4N to 4N+3 through slice N
    set count 20
    set top_netlist [level_netlist $flow_dir emory_amc $top_override]
    set chains [read_chains $flow_dir/emory_amc/reports/scan_chains.rpt]
    for {set chain 0} {$chain < 16} {incr chain} {
        if {![dict exists $chains $chain]} {
            dict set chains $chain [dict get $slice_chains [expr {$chain % 4}]]
        }
    }
    for {set chain 16} {$chain < 20} {incr chain} {
        if {![dict exists $chains $chain]} {
            fail "the top's chain report has no chain $chain"
        }
    }
    set netlists [list $slice_netlist $top_netlist]
    set bench [list tb/amc_tb_pkg.sv tb/hbm_mc_phy_model.sv tests/scan/tb_scan_top.sv]
}

# cell models: the kit's RVT models, and copies under the LVT and SLVT names
set kit $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set models {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $kit/asap7sc7p5t_${group}_RVT_TT_*.v]
    if {[llength $found] != 1} {
        fail "no single RVT model file for $group in $kit"
    }
    lappend models [lindex $found 0]
}
set kit_models $models
foreach flavour {L SL} {
    set copy $out_dir/cells_$flavour.v
    set out [open $copy w]
    foreach model $kit_models {
        set in [open $model]
        puts $out [regsub -all {_ASAP7_75t_R\M} [read $in] "_ASAP7_75t_$flavour"]
        close $in
    }
    close $out
    lappend models $copy
}

set files [open $out_dir/files.f w]
foreach path [concat $models [list views/fakeregfile_64x64.v] $netlists [list tests/scan/scan_flush.sv] $bench] {
    puts $files $path
}
close $files

set args [open $out_dir/args.f w]
set lengths {}
for {set chain 0} {$chain < $count} {incr chain} {
    puts $args "+length$chain=[dict get $chains $chain]"
    lappend lengths [dict get $chains $chain]
}
close $args

puts "scan: $level from [join $netlists {, }], chain lengths $lengths"

# gatesyn tools/unit_counts.tcl MODULE NETLIST [BOX ..]
# MODULE is synthesized by tools/synth.tcl alone, with the modules named as
# BOX left as black boxes. The reports land beside NETLIST. With
# UNIT_REGISTERS=free the registers are not kept, which measures what the
# register policy of the flow costs.
lassign $argv unit_module unit_netlist
set unit_boxes [lrange $argv 2 end]
set unit_threads 2
if {[info exists env(UNIT_THREADS)]} {
    set unit_threads $env(UNIT_THREADS)
}
file mkdir [file dirname $unit_netlist]

# thread count of these runs, which go beside the layout runs
rename set_thread_count flow_set_thread_count
proc set_thread_count {count} {
    flow_set_thread_count $::unit_threads
}

# black boxes
rename read_rtl flow_read_rtl
proc read_rtl {args} {
    set box_options {}
    foreach box $::unit_boxes {
        lappend box_options -blackbox $box
    }
    flow_read_rtl {*}$box_options {*}$args
}

# register policy
if {[info exists env(UNIT_REGISTERS)] && $env(UNIT_REGISTERS) eq "free"} {
    rename set_register_policy flow_set_register_policy
    proc set_register_policy {args} {
        flow_set_register_policy free
    }
    proc set_keep_registers {} {}
}

# a level keeps its own constraints and reset inputs
if {$unit_module in {amc_slice emory_amc}} {
    set sdc_file constraints/${unit_module}_flow.sdc
} else {
    # ports of the unit, from the header of its one source file
    set source_file [open rtl/$unit_module.v]
    set header [lindex [split [read $source_file] ";"] 0]
    close $source_file
    set unit_inputs {}
    set unit_outputs {}
    foreach {match direction name} [regexp -all -inline {(input|output)\s+(?:wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)} $header] {
        lappend unit_${direction}s $name
    }
    set unit_clocks {}
    foreach clock {clk ring_clk} {
        if {$clock in $unit_inputs} {
            lappend unit_clocks $clock
        }
    }
    set unit_resets {}
    foreach name $unit_inputs {
        if {[string match *reset* $name]} {
            lappend unit_resets $name
        }
    }

    # the unit's reset ports stand in for the level's reset inputs
    rename set_reset_inputs flow_set_reset_inputs
    proc set_reset_inputs {names} {
        if {[llength $::unit_resets] > 0} {
            flow_set_reset_inputs $::unit_resets
        }
    }

    # Each unit gets the level's clocks, uncertainty, drivers, loads and derates.
    # Its other ports take half the period on either side, as if a path that
    # crosses the unit's border were split evenly with its neighbour. A unit
    # without a clock gets a virtual one for its port delays.
    set periods {clk 1000 ring_clk 5000}
    set sdc_file [file rootname $unit_netlist].sdc
    set sdc [open $sdc_file w]
    puts $sdc "set clk_period 1000"
    puts $sdc "set ring_period 5000"
    if {[llength $unit_clocks] == 0} {
        puts $sdc "create_clock -name clk -period 1000"
    }
    foreach clock $unit_clocks {
        puts $sdc "create_clock -name $clock -period [dict get $periods $clock] \[get_ports $clock\]"
    }
    foreach clock [lsort -unique [concat clk $unit_clocks]] {
        puts $sdc "set_clock_uncertainty -setup 30 \[get_clocks $clock\]"
        puts $sdc "set_clock_uncertainty -hold 8 \[get_clocks $clock\]"
    }
    if {[llength $unit_clocks] == 2} {
        puts $sdc "set_max_delay 1000 -ignore_clock_latency -from \[get_clocks clk\] -to \[get_clocks ring_clk\]"
        puts $sdc "set_max_delay 1000 -ignore_clock_latency -from \[get_clocks ring_clk\] -to \[get_clocks clk\]"
        puts $sdc "set_false_path -hold -from \[get_clocks clk\] -to \[get_clocks ring_clk\]"
        puts $sdc "set_false_path -hold -from \[get_clocks ring_clk\] -to \[get_clocks clk\]"
    }
    foreach direction {input output} {
        foreach name [set unit_${direction}s] {
            if {$name in $unit_clocks} {
                continue
            }
            set clock clk
            if {"ring_clk" in $unit_clocks && [regexp {^ring_} $name]} {
                set clock ring_clk
            }
            set delay [expr {[dict get $periods $clock] / 2}]
            puts $sdc "set_${direction}_delay -max $delay -clock $clock \[get_ports $name\]"
            puts $sdc "set_${direction}_delay -min 0 -clock $clock \[get_ports $name\]"
        }
    }
    if {"scan_en" in $unit_inputs} {
        puts $sdc "set_case_analysis 0 \[get_ports scan_en\]"
    }
    foreach clock $unit_clocks {
        puts $sdc "set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \[get_ports $clock\]"
    }
    puts $sdc "set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \[all_inputs -no_clocks\]"
    puts $sdc "set_load 4 \[all_outputs\]"
    puts $sdc "set_timing_derate -early -cell_delay 0.95"
    puts $sdc "set_timing_derate -late -cell_delay 1.05"
    puts $sdc "set_timing_derate -early -net_delay 0.95"
    puts $sdc "set_timing_derate -late -net_delay 1.05"
    puts $sdc "set_timing_derate -early -cell_delay 0.90 \[get_lib_cells */fakeregfile_64x64\]"
    puts $sdc "set_timing_derate -late -cell_delay 1.10 \[get_lib_cells */fakeregfile_64x64\]"
    close $sdc
}

set argv [list $unit_module $sdc_file $unit_netlist]
source tools/synth.tcl

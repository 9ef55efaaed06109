# gatesyn tools/synth.tcl LEVEL SDC NETLIST [RTL_DIR]
lassign $argv level sdc_file netlist rtl_dir
if {$rtl_dir eq ""} {
    set rtl_dir rtl
}
set out_base [file rootname $netlist]
set report_dir [file dirname $netlist]/reports
file mkdir $report_dir

set_thread_count 4

# slow corner, in the three threshold flavours
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}

# macros last, since the first library sets the units
read_liberty $lib_dir/fakeregfile_64x64.lib
if {$level eq "emory_amc"} {
    read_liberty views/hbm_mc_phy_ss.lib
    if {[file exists views/amc_slice_ss.lib]} {
        read_liberty views/amc_slice_ss.lib
    }
}

# every flop needs a scan twin of the same polarity (SDFH stores D and
# drives QN, as DFFHQN does), and the fractional drives crowd the pins
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DFFL* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# registers keep their names and polarity, so that the rtl check of sign-off
# and the equivalence check pair them with the source
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# flat: every pipeline stage of the slice crosses a module border, and the
# names keep the instance path
set rtl_files {}
foreach file [lsort [glob $rtl_dir/*.v]] {
    if {[file tail $file] ne "hbm_mc_phy.v"} {
        lappend rtl_files $file
    }
}
if {$level eq "emory_amc"} {
    set_reset_inputs {rst_n ring_rst_n}
    read_rtl -top emory_amc -include $rtl_dir -blackbox amc_slice -blackbox hbm_mc_phy $rtl_files $rtl_dir/hbm_mc_phy.v
} else {
    set_reset_inputs {rst_n}
    read_rtl -top $level -include $rtl_dir $rtl_files
}

flow_source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_lef $env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# the constraints source their neighbours and the sign-off helper for port budgets
read_sdc -read_dir [file dirname $sdc_file] -read_dir /opt/signoff $sdc_file

# the first layouts lost about 10% of the period on the sort stages that the
# estimate had met exactly, so paths between registers get 5% more here
set_layout_estimate -figures {derate 0.05}

# instantiated clock gates stay, enables and all
set clock_gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $clock_gates] > 0} {
    set_dont_touch $clock_gates
}

synthesize -effort high -seed 1 -stages $out_base.stages

write_netlist $netlist
write_register_record $out_base.registers.tsv
report_results > $report_dir/synth.results.rpt
report_cell_usage -flat > $report_dir/synth.cells.rpt
report_memories > $report_dir/synth.memories.rpt
report_checks -path_count 10 > $report_dir/synth.checks.rpt
report_estimate > $report_dir/synth.estimate.rpt

# counts by kind and threshold
set counts [dict create cells 0 logic 0 flops 0 memories 0 clock_gates 0 blocks 0 RVT 0 LVT 0 SLVT 0]
set usage [open $report_dir/synth.cells.rpt]
foreach line [split [read $usage] \n] {
    if {![regexp {^\s+(\d+)\s+[\d.]+\s+(\S+)$} $line -> count cell] || $cell eq "cells"} {
        continue
    }
    dict incr counts cells $count
    if {[regexp {^fakeregfile} $cell]} {
        dict incr counts memories $count
    } elseif {[regexp {^(DFF|SDF)} $cell]} {
        dict incr counts flops $count
    } elseif {[regexp {^ICG} $cell]} {
        dict incr counts clock_gates $count
    } elseif {![regexp {_ASAP7_75t_} $cell]} {
        dict incr counts blocks $count
    } else {
        dict incr counts logic $count
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavour]} {
        dict incr counts [dict get {R RVT L LVT SL SLVT} $flavour] $count
    }
}
close $usage
set count_file [open $report_dir/synth.counts w]
dict for {name value} $counts {
    puts $count_file "$name $value"
}
close $count_file
puts "cell counts: $counts"

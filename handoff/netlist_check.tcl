set netlist $env(HANDOFF_NETLIST)
set design emory_amc
set block amc_slice
set block_instances 4

# each module is defined exactly once in the file
set channel [open $netlist]
set text [read $channel]
close $channel
set modules [lsort [regexp -all -inline -line {^module\s+\S+} $text]]
set modules [lmap module $modules {lindex $module 1}]
unset text
if {$modules ne [lsort [list $block $design]]} {
    puts "FAIL netlist modules: [join $modules {, }] in $netlist"
    exit 1
}

# the kit's cells, the memory and the macro by their slow views, and the slice
# by its module, with no timing view of its own
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
            OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty views/hbm_mc_phy_ss.lib
read_verilog $netlist
if {![link_design $design]} {
    puts "FAIL netlist link: $design does not link from $netlist"
    exit 1
}

# the slices hold their own cells, and no instance is left without a master
set blocks [get_cells -filter "ref_name == $block"]
set block_cells [llength [get_cells -filter "is_hierarchical == 0" [get_full_name [lindex $blocks 0]]/*]]
set leaves [get_cells -hierarchical -filter "is_hierarchical == 0"]
set masters [dict create]
foreach cell $leaves {
    dict incr masters [get_property $cell ref_name]
}
set memories [expr {[dict exists $masters fakeregfile_64x64] ? [dict get $masters fakeregfile_64x64] : 0}]
set macros [expr {[dict exists $masters hbm_mc_phy] ? [dict get $masters hbm_mc_phy] : 0}]
set summary "[llength $blocks] instances of $block with $block_cells cells each, [llength $leaves] leaf\
    instances of [dict size $masters] masters, $memories memories, $macros macro"
if {[llength $blocks] != $block_instances || $block_cells == 0 || $macros != 1} {
    puts "FAIL netlist contents: $summary"
    exit 1
}
puts "PASS netlist: modules [join $modules {, }], $summary"

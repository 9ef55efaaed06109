source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/../read_design.tcl

# floorplanned design
read_design $build_dir/2_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# each flop becomes its scan twin under the same name, so that registers still
# pair by name; the twins have more pins, so the cell is made anew
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    set twin [regsub $scan_flop_pattern $name $scan_twin_name]
    if {$twin eq $name} {
        continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $inst_name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan flops: $swapped"

write_db $build_dir/3_scan.odb
write_def $build_dir/3_scan.def

set stage scan
set cells_placed 0
source [file dirname [info script]]/../report_stage.tcl

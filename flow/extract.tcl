# Parasitics of a routed DEF as the sign-off command extracts them: the
# kit's extraction rules, with one model and the merge of short segments,
# and the kit's resistance of each via (the technology LEF has none). The
# router's own extraction splits a long wire into many short pieces: a 30 fF
# wire over a slice came out 23 ps faster in it than in sign-off's
# extraction.
#
# EXTRACT_LEFS   the technology LEF first, then the cells' and blocks'
# EXTRACT_DEF    the routed design
# EXTRACT_SPEF   the file to write
# EXTRACT_RULES  the kit's extraction rules
# EXTRACT_RC     the kit's table of wire and via values, whose via lines
#                give each cut layer's resistance in kilohms

foreach lef $env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $env(EXTRACT_DEF)

set rc_file [open $env(EXTRACT_RC)]
set vias 0
foreach {line layer kilohms} [regexp -all -inline -line \
        {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} [read $rc_file]] {
    set cut [[ord::get_db_tech] findLayer $layer]
    if {$cut eq "NULL" || [$cut getType] ne "CUT"} {
        error "$env(EXTRACT_RC) names $layer, which is no cut layer of the technology"
    }
    $cut setResistance [expr {$kilohms * 1000.0}]
    incr vias
}
close $rc_file
if {$vias == 0} {
    error "no via resistance in $env(EXTRACT_RC)"
}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
        puts [format "cut layer %s: %.1f ohm" [$layer getName] [$layer getResistance]]
    }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(EXTRACT_RULES)
write_spef $env(EXTRACT_SPEF)

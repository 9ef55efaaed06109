# the hub registers that face the macro: those that drive its inputs and
# those that take its outputs
proc facing_clock_pins {macro} {
    set block [ord::get_db_block]
    set inputs {}
    set outputs {}
    foreach iterm [$macro getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lappend inputs [$macro getName]/[[$iterm getMTerm] getName]
        } else {
            lappend outputs [$macro getName]/[[$iterm getMTerm] getName]
        }
    }
    set pins {}
    foreach cell [concat [get_fanin -to [get_pins $inputs] -startpoints_only -only_cells] \
            [get_fanout -from [get_pins $outputs] -endpoints_only -only_cells]] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst ne "NULL" && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
                && ![string match ICG* [[$inst getMaster] getName]]} {
            lappend pins [$inst getName]/CLK
        }
    }
    return [lsort -unique $pins]
}

# every name that a query of the constraints finds nothing for is kept in
# constraint_misses, because the timer only warns and drops the command
set constraint_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set constraint_misses {}

foreach query $constraint_queries {
    rename $query constraint_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [constraint_QUERY {*}$args]
        set patterns [lindex $args end]
        if {[llength $args] == 0 || [string match -* $patterns] || "-of_objects" in $args} {
            if {[llength $found] == 0} {
                lappend ::constraint_misses [list QUERY {*}$args]
            }
            return $found
        }
        set options [lrange $args 0 end-1]
        foreach pattern $patterns {
            if {[llength [constraint_QUERY -quiet {*}$options [list $pattern]]] == 0} {
                lappend ::constraint_misses [list QUERY {*}$options $pattern]
            }
        }
        return $found
    }]
}

read_sdc $sdc_file

foreach query $constraint_queries {
    rename $query {}
    rename constraint_$query $query
}

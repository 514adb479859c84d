# Registers behind a clock pin that case analysis holds
#
# The registers that every path from or to a port ends at, when each has its
# clock pin at a constant, or an empty list. The caller fills ::clock_pin_of
# (instance name to clock pin) once the design is linked.

proc stopped_registers {port direction} {
    set limit 100
    if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -unconstrained -path_delay max -group_path_count $limit \
            -endpoint_path_count 1]
        set side endpoint
    } else {
        set ends [find_timing_paths -to $port -unconstrained -path_delay max -group_path_count $limit \
            -endpoint_path_count $limit]
        set side startpoint
    }
    if {![llength $ends] || [llength $ends] >= $limit} {
        return {}
    }
    set registers {}
    foreach path_end $ends {
        set name [get_full_name [[get_property $path_end $side] instance]]
        if {![dict exists $::clock_pin_of $name]} {
            return {}
        }
        if {[sta::pin_sim_logic_value [dict get $::clock_pin_of $name]] ni {0 1}} {
            return {}
        }
        lappend registers $name
    }
    return [lsort -unique $registers]
}

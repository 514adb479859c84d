# Scan chains reordered by clock leaf, once the tree is built
#
# Stitched by location after placement, a chain alternates between flops of
# different leaves and clock gates, and each such link sees the skew between
# them. In run route-4 a lane register behind its clock gate fed the scan
# input of an ungated register clocked about 50 ps later at FF, and 5,045
# hold buffers were inserted at the tree stage, most of them on shift paths.
# Each chain keeps its flops and its last flop, which was chosen so that no
# chain ends on a synchronizer's first stage. The others are taken a leaf at
# a time: the next leaf is the nearest one, with a distance penalty for each
# picosecond by which its clock comes later than the current leaf's, and the
# flops of a leaf are taken nearest first.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# um of distance that count as one ps of hold risk at a link between leaves
set skew_weight 1.0
set skew_free 10.0

# clock arrival of each register, by its clock pin
set clock_arrival {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
        dict set clock_arrival [sta::sta_to_db_pin $pin] [expr {$arrival * [sta::unit_scale time] / 1e-12}]
    }
}

set chains {}
set order_in [open $::env(RESULTS_DIR)/scan_chains.txt]
while {[gets $order_in line] >= 0} {
    set space [string first " " $line]
    dict lappend chains [string range $line 0 [expr {$space - 1}]] [string range $line [expr {$space + 1}] end]
}
close $order_in

proc flop_point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Link statistics of an order: length in um and links between two leaves
proc chain_links {insts} {
    set length 0
    set crossings 0
    for {set index 1} {$index < [llength $insts]} {incr index} {
        set previous [lindex $insts [expr {$index - 1}]]
        set current [lindex $insts $index]
        set length [expr {$length + [manhattan [flop_point $previous] [flop_point $current]]}]
        if {[[$previous findITerm CLK] getNet] ne [[$current findITerm CLK] getNet]} {
            incr crossings
        }
    }
    return [list $length $crossings]
}

set order_out [open $::env(RESULTS_DIR)/scan_chains_cts.txt w]
set total_before {0 0}
set total_after {0 0}
foreach chain [lsort -integer [dict keys $chains]] {
    set insts {}
    foreach name [dict get $chains $chain] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 907 "Scan flop $name of chain $chain is not in the database."
        }
        lappend insts $inst
    }
    set first_net [[[lindex $insts 0] findITerm SI] getNet]
    set scan_in_driver [$first_net getFirstOutput]
    if {$scan_in_driver eq "NULL"} {
        utl::error FLW 908 "The scan input net of chain $chain has no driver."
    }
    set last [lindex $insts end]

    # leaves: clock net, arrival, flops
    set leaves {}
    foreach inst [lrange $insts 0 end-1] {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set arrival {}
    dict for {leaf members} $leaves {
        set clock [[lindex $members 0] findITerm CLK]
        if {![dict exists $clock_arrival $clock]} {
            utl::error FLW 913 "No clock arrival at [[lindex $members 0] getName]/CLK."
        }
        dict set arrival $leaf [dict get $clock_arrival $clock]
    }

    set ordered {}
    set point [flop_point [$scan_in_driver getInst]]
    set current_arrival ""
    while {[dict size $leaves]} {
        set best ""
        set best_cost 0
        foreach leaf [lsort [dict keys $leaves]] {
            set distance ""
            foreach inst [dict get $leaves $leaf] {
                set candidate [manhattan $point [flop_point $inst]]
                if {$distance eq "" || $candidate < $distance} {
                    set distance $candidate
                }
            }
            set cost [expr {double($distance) / $dbu}]
            if {$current_arrival ne ""} {
                set late [expr {[dict get $arrival $leaf] - $current_arrival - $skew_free}]
                if {$late > 0} {
                    set cost [expr {$cost + $skew_weight * $late}]
                }
            }
            if {$best eq "" || $cost < $best_cost} {
                set best $leaf
                set best_cost $cost
            }
        }
        set members [dict get $leaves $best]
        dict unset leaves $best
        while {[llength $members]} {
            set nearest 0
            set nearest_distance ""
            for {set index 0} {$index < [llength $members]} {incr index} {
                set candidate [manhattan $point [flop_point [lindex $members $index]]]
                if {$nearest_distance eq "" || $candidate < $nearest_distance} {
                    set nearest $index
                    set nearest_distance $candidate
                }
            }
            set inst [lindex $members $nearest]
            set members [lreplace $members $nearest $nearest]
            lappend ordered $inst
            set point [flop_point $inst]
        }
        set current_arrival [dict get $arrival $best]
    }
    lappend ordered $last

    set before [chain_links $insts]
    set after [chain_links $ordered]
    set total_before [list [expr {[lindex $total_before 0] + [lindex $before 0]}] [expr {[lindex $total_before 1] + [lindex $before 1]}]]
    set total_after [list [expr {[lindex $total_after 0] + [lindex $after 0]}] [expr {[lindex $total_after 1] + [lindex $after 1]}]]

    # restitch
    set previous_net $first_net
    foreach inst $ordered {
        set si [$inst findITerm SI]
        if {[$si getNet] ne $previous_net} {
            $si disconnect
            $si connect $previous_net
        }
        set previous_net [[$inst findITerm QN] getNet]
        puts $order_out "$chain [$inst getName]"
    }
    utl::info FLW 909 [format "Scan chain %d: %d flops, links %.0f um and %d between leaves before, %.0f um and %d after." \
        $chain [llength $ordered] [expr {double([lindex $before 0]) / $dbu}] [lindex $before 1] \
        [expr {double([lindex $after 0]) / $dbu}] [lindex $after 1]]
}
close $order_out
utl::info FLW 912 [format "Scan chains: links %.0f um and %d between leaves before, %.0f um and %d after." \
    [expr {double([lindex $total_before 0]) / $dbu}] [lindex $total_before 1] \
    [expr {double([lindex $total_after 0]) / $dbu}] [lindex $total_after 1]]

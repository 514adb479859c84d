# After the clock tree
#
# 1. Tree buffers below the root move to the centroid of their loads.
# 2. Each SRAM clock pin gets a leaf buffer of its own, a sibling of the leaf
#    buffer that clocks the register nearest the pin: the same master, driven
#    from the same tree net, placed at the pin. The SRAM then sees the
#    registers' insertion delay. Hung straight on the register's leaf net (run
#    route-3), a pin stretched that net across the die and its far registers'
#    clock slew reached 119 ps at TT (at most 60).
# 3. The SDC is read again with the tree built, and timing is repaired.
set block [ord::get_db_block]

# root net of a tree net: follow drivers up through the tree's buffers
proc tree_root {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match "BUF*" $master] && ![string match "CLKBUF*" $master]} {
            return [$net getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return [$net getName]
        }
        set net [$input getNet]
    }
    return [$net getName]
}

# Tree buffers to the centroid of their loads
#
# The keep-out is a placement blockage in the middle of the west half. The
# tree builder's branch points for the west half fall inside it and are
# legalized to its east edge, so in run freeze-place one level-4 buffer at
# x = 109.6 um drove 13 leaf buffers spread over x = 3 to 48 um, with 79 ps
# of wire delay at SS, and the west registers, many of them on port paths,
# came 68 ps after the mean (at most 55.6 at sign-off). Each buffer of the
# tree below its root (clkbuf_N_* with N >= 1) moves, deepest level first, to
# the centroid of its loads; leaf buffers stay. With placement parasitics at
# SS this took the register skew from 121 to 91 ps and the port registers'
# spread from -20..+68 to -1..+33 ps around the mean.
set tree_levels {}
foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_(\d+)_} [$inst getName] -> level] && $level >= 1} {
        dict lappend tree_levels $level $inst
    }
}
set moved 0
foreach level [lsort -integer -decreasing [dict keys $tree_levels]] {
    foreach inst [dict get $tree_levels $level] {
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        if {$count == 0} {
            continue
        }
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        incr moved
    }
}
utl::info FLW 906 "Moved $moved clock tree buffers to the centroid of their loads."

# register clock pins, grouped by the root of their net
set leaves {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
    }
    if {![string match "*DFF*" [$master getName]] && ![string match "SDF*" [$master getName]]} {
        continue
    }
    set net [$clock getNet]
    dict lappend leaves [tree_root $net] [list [$inst getLocation] $net]
}

foreach entry $::npu_sram_clocks {
    lassign $entry inst_name pin root_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![dict exists $leaves $root_name]} {
        utl::error FLW 902 "No register is clocked from $root_name, the net of $inst_name/$pin."
    }
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves $root_name] {
        lassign $leaf location net
        set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    # the leaf buffer that drives the register's net, and the tree net above it
    set leaf_driver [$best getFirstOutput]
    if {$leaf_driver eq "NULL"} {
        utl::error FLW 904 "The leaf net [$best getName] has no driver."
    }
    set leaf_buffer [$leaf_driver getInst]
    set leaf_input [$leaf_buffer findITerm A]
    if {$leaf_input eq "NULL" || [$leaf_input getNet] eq "NULL"} {
        utl::error FLW 905 "The leaf driver [$leaf_buffer getName] is not a buffer on the tree."
    }
    set index [llength [$block getInsts]]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "sram_clkbuf_${index}"]
    set net [odb::dbNet_create $block "sram_clknet_${index}"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$leaf_input getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    # at the pin, outside the macro; the detailed placer below legalizes it
    set macro_box [$inst getBBox]
    set width [[$leaf_buffer getMaster] getWidth]
    if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
        set bx [expr {[$macro_box xMin] - $width - 200}]
    } else {
        set bx [expr {[$macro_box xMax] + 200}]
    }
    $buffer setLocation $bx $y
    $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement
utl::info FLW 903 "Hung [llength $::npu_sram_clocks] SRAM clock pins on the register tree, each through a leaf buffer of its own."

# Timing repair once the clock tree is built
#
# The port budgets count from the tree's mean clock arrival, so the SDC is read
# again now that the tree exists, and only then is timing repaired.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

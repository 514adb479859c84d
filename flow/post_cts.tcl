# After the clock tree
#
# 1. Tree buffers below the root move to the centroid of their loads, or
#    beside the keep-out where that centroid falls in it.
# 2. Each SRAM clock pin gets a leaf buffer of its own, a sibling of the leaf
#    buffer that clocks the register nearest the pin: the same master, driven
#    from the same tree net, placed at the pin. The SRAM then sees the
#    registers' insertion delay. Hung straight on the register's leaf net (run
#    route-3), a pin stretched that net across the die and its far registers'
#    clock slew reached 119 ps at TT (at most 60).
# 3. The SDC is read again with the tree built, the scan chains are
#    reordered by clock leaf (flow/scan_order.tcl), and timing is repaired.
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

# Tree buffers whose centroid falls in the keep-out
#
# Legalized to the nearest edge of the keep-out, such a buffer can end up on
# the far side from its driver or its loads. In run route-4 the west half's
# level-1 buffer stood on the keep-out's north edge and its level-2 child on
# the south edge, so the net between them went round the keep-out, and the
# west port registers came 57.6 ps after the port registers' mean at SS (at
# most 55.6). Top down, each such buffer goes instead to the point just
# outside one of the four edges that gives the shortest path from its driver
# to its farthest load, paths being taken round the keep-out.
set ::npu_keepout ""
set keepout ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {$keepout eq "" || [$box getDX] * [$box getDY] > [$keepout getDX] * [$keepout getDY]} {
        set keepout $box
    }
}
set ::npu_keepout $keepout

proc keepout_distance {from to} {
    set box $::npu_keepout
    lassign $from px py
    lassign $to qx qy
    set distance [expr {abs($px - $qx) + abs($py - $qy)}]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {min($px, $qx) <= $x0 && max($px, $qx) >= $x1 && min($py, $qy) >= $y0 && max($py, $qy) <= $y1} {
        incr distance [expr {2 * min(min($py, $qy) - $y0, $y1 - max($py, $qy))}]
    } elseif {min($py, $qy) <= $y0 && max($py, $qy) >= $y1 && min($px, $qx) >= $x0 && max($px, $qx) <= $x1} {
        incr distance [expr {2 * min(min($px, $qx) - $x0, $x1 - max($px, $qx))}]
    }
    return $distance
}

set rerouted_buffers 0
if {$keepout ne ""} {
    set clearance [ord::microns_to_dbu 1.0]
    foreach level [lsort -integer [dict keys $tree_levels]] {
        foreach inst [dict get $tree_levels $level] {
            lassign [$inst getLocation] cx cy
            if {$cx < [$keepout xMin] - $clearance || $cx > [$keepout xMax] + $clearance
                || $cy < [$keepout yMin] - $clearance || $cy > [$keepout yMax] + $clearance} {
                continue
            }
            set input_net [[$inst findITerm A] getNet]
            set driver [$input_net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set source [[$driver getInst] getLocation]
            set loads {}
            foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
                if {![$iterm isOutputSignal]} {
                    lappend loads [[$iterm getInst] getLocation]
                }
            }
            set width [[$inst getMaster] getWidth]
            set height [[$inst getMaster] getHeight]
            set candidates [list \
                [list $cx [expr {[$keepout yMax] + $clearance}]] \
                [list $cx [expr {[$keepout yMin] - $clearance - $height}]] \
                [list [expr {[$keepout xMin] - $clearance - $width}] $cy] \
                [list [expr {[$keepout xMax] + $clearance}] $cy]]
            set best ""
            set best_length 0
            foreach candidate $candidates {
                set farthest 0
                foreach load $loads {
                    set farthest [expr {max($farthest, [keepout_distance $candidate $load])}]
                }
                set length [expr {[keepout_distance $source $candidate] + $farthest}]
                if {$best eq "" || $length < $best_length} {
                    set best $candidate
                    set best_length $length
                }
            }
            $inst setLocation {*}$best
            incr rerouted_buffers
        }
    }
}
utl::info FLW 914 "Placed $rerouted_buffers clock tree buffers beside the keep-out, on the side of the shortest path."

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
utl::info FLW 903 "Hung [llength $::npu_sram_clocks] SRAM clock pins on the register tree, each through a leaf buffer of its own."

# Leaf nets across the keep-out
#
# The tree builder clusters sinks by distance and knows nothing of the
# keep-out. In run release-7 the leaf buffer clkbuf_leaf_34 of lane 0's
# clock, on the keep-out's north edge, drove 7 registers on its west side and
# 2 on its east side: the wire to the east ones goes round the keep-out's
# north-east corner, and their clock slew came out at 68.5 ps at TT (at most
# 60). For each leaf net with sinks facing opposite sides of the keep-out
# (north and south, or west and east), the sinks on the side farther from the
# leaf buffer, by the shortest path round the keep-out, go to a sibling leaf
# buffer: the same master, driven from the same tree net, placed at their
# centroid. The SRAM clock pins were hung in the same way above.
proc keepout_face {x y} {
    set box $::npu_keepout
    if {$x > [$box xMin] && $x < [$box xMax]} {
        if {$y >= [$box yMax]} {
            return N
        }
        if {$y <= [$box yMin]} {
            return S
        }
    }
    if {$y > [$box yMin] && $y < [$box yMax]} {
        if {$x <= [$box xMin]} {
            return W
        }
        if {$x >= [$box xMax]} {
            return E
        }
    }
    return ""
}

set leaf_splits 0
if {$keepout ne ""} {
    set leaf_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set leaf_buffer [$driver getInst]
        if {![string match "BUF*" [[$leaf_buffer getMaster] getName]] || [[$leaf_buffer findITerm A] getNet] eq "NULL"} {
            continue
        }
        # a leaf net drives registers and no tree buffer
        set registers 0
        set buffers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match "BUF*" $master]} {
                incr buffers
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                incr registers
            }
        }
        if {$registers > 0 && $buffers == 0} {
            lappend leaf_nets $net
        }
    }
    foreach net $leaf_nets {
        set driver [$net getFirstOutput]
        set leaf_buffer [$driver getInst]
        set source [$leaf_buffer getLocation]
        set sides [dict create]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set location [[$iterm getInst] getLocation]
            set side [keepout_face {*}$location]
            if {$side ne ""} {
                dict lappend sides $side [list $iterm $location]
            }
        }
        foreach {a b} {N S W E} {
            if {![dict exists $sides $a] || ![dict exists $sides $b]} {
                continue
            }
            # the side whose sinks lie farther from the leaf buffer, on average
            set distance [dict create]
            foreach side [list $a $b] {
                set total 0
                foreach sink [dict get $sides $side] {
                    incr total [keepout_distance $source [lindex $sink 1]]
                }
                dict set distance $side [expr {$total / [llength [dict get $sides $side]]}]
            }
            set far [expr {[dict get $distance $a] >= [dict get $distance $b] ? $a : $b}]
            set sinks [dict get $sides $far]
            set sum_x 0
            set sum_y 0
            foreach sink $sinks {
                lassign [lindex $sink 1] x y
                incr sum_x $x
                incr sum_y $y
            }
            set index [llength [$block getInsts]]
            set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_keepout_${index}"]
            set far_net [odb::dbNet_create $block "clknet_keepout_${index}"]
            $far_net setSigType CLOCK
            [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
            [$buffer findITerm Y] connect $far_net
            foreach sink $sinks {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $far_net
            }
            $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
            $buffer setPlacementStatus PLACED
            utl::info FLW 921 [format "%s: %d sinks on the keep-out's %s side, away from %s, go to the sibling leaf buffer %s." \
                [$net getName] [llength $sinks] $far [$leaf_buffer getName] [$buffer getName]]
            incr leaf_splits
            break
        }
    }
}
utl::info FLW 922 "$leaf_splits leaf clock nets taken apart at the keep-out."

global_connect
detailed_placement

# Timing repair once the clock tree is built
#
# The port budgets count from the tree's mean clock arrival, so the SDC is read
# again now that the tree exists, and only then is timing repaired.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

source $::env(FLOW_DIR)/scan_order.tcl
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

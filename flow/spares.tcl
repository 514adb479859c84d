# Spare-cell clusters on release 1.1's final database
#
# Clusters stand on a 20 um grid over the standard-cell area, with one more
# in each grid square that holds much control logic, one inside every control
# unit's region, and one for any cell that the grid leaves more than 20 um
# from a site. A cluster takes the place of fill next to its site, every
# start cell stays where it is, and only the tie nets are routed.
# SPARES_PLAN_ONLY=1 prints the plan and stops.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_spares_start.odb 6_spares_start.sdc
source $::env(FASTROUTE_TCL)
source $::env(NPU_SPARES_RECIPE)

proc spares_fail {message} {
    puts "SPARES FAIL: $message"
    exit 1
}

set block [ord::get_db_block]
set db [ord::get_db]
proc um {value} {
    ord::microns_to_dbu $value
}

# Regions
#
# A site must keep clear of the macros, the keep-out and the 5 um in front
# of each macro's pin edge, where the hold buffers of its inputs go. Its
# box is the cluster's reach in a row pair, 3 um either side.
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] + [um 3]}] [expr {[$core yMin] + [um 1]}] \
    [expr {[$core xMax] - [um 3]}] [expr {[$core yMax] - [um 1]}]]
set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - [um 1]}] [expr {[$box yMin] - [um 1]}] \
        [expr {[$box xMax] + [um 1]}] [expr {[$box yMax] + [um 1]}]]
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
            incr west
        } else {
            incr east
        }
    }
    if {$west} {
        lappend blocked [list [expr {[$box xMin] - [um 5]}] [$box yMin] [$box xMin] [$box yMax]]
    }
    if {$east} {
        lappend blocked [list [$box xMax] [$box yMin] [expr {[$box xMax] + [um 5]}] [$box yMax]]
    }
}
set keepouts 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [expr {[$box xMin] - [um 1]}] [expr {[$box yMin] - [um 1]}] \
        [expr {[$box xMax] + [um 1]}] [expr {[$box yMax] + [um 1]}]]
    incr keepouts
}
if {$keepouts != 1} {
    spares_fail "$keepouts placement blockages, expected the keep-out alone"
}

proc box_free {x0 y0 x1 y1} {
    foreach box $::blocked {
        lassign $box bx0 by0 bx1 by1
        if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
            return 0
        }
    }
    return 1
}

proc site_free {x y} {
    lassign $::core_box cx0 cy0 cx1 cy1
    if {$x < $cx0 || $x > $cx1 || $y < $cy0 || $y > $cy1} {
        return 0
    }
    box_free [expr {$x - [um 3]}] [expr {$y - [um 1]}] [expr {$x + [um 3]}] [expr {$y + [um 1]}]
}

# Nearest free site within half a pitch, on a 0.5 um raster; "" if none
proc snap {x y {inside ""}} {
    set best ""
    set step [um 0.5]
    set reach [expr {[um 10] / $step}]
    for {set i -$reach} {$i <= $reach} {incr i} {
        for {set j -$reach} {$j <= $reach} {incr j} {
            set distance [expr {(abs($i) + abs($j)) * $step}]
            if {$best ne "" && $distance >= [lindex $best 0]} {
                continue
            }
            set sx [expr {$x + $i * $step}]
            set sy [expr {$y + $j * $step}]
            if {$inside ne ""} {
                lassign $inside rx0 ry0 rx1 ry1
                if {$sx < $rx0 || $sx > $rx1 || $sy < $ry0 || $sy > $ry1} {
                    continue
                }
            }
            if {[site_free $sx $sy]} {
                set best [list $distance $sx $sy]
            }
        }
    }
    if {$best eq ""} {
        return ""
    }
    lrange $best 1 2
}

# Logic cells and control cells
set logic {}
set control {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend logic $centre
    foreach unit $::control_units {
        if {[string match "$unit.*" [$inst getName]]} {
            lappend control $centre
        }
    }
}
puts "SPARES [llength $logic] logic cells, [llength $control] named control cells"

# Plan
set sites {}
proc add_site {x y reason} {
    lappend ::sites [list $x $y $reason]
}

set pitch [um 20]
set dropped 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        set place [snap $x $y]
        if {$place eq ""} {
            incr dropped
        } elseif {$place eq [list $x $y]} {
            add_site $x $y grid
        } else {
            add_site {*}$place snapped
        }
    }
}

# Squares centred between four grid points that hold 25 or more named
# control cells get a site of their own.
set control_min 25
for {set y [expr {[$core yMin] + $pitch}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch}]} {$x < [$core xMax]} {incr x $pitch} {
        set count 0
        foreach centre $control {
            lassign $centre cx cy
            if {abs($cx - $x) <= $pitch / 2 && abs($cy - $y) <= $pitch / 2} {
                incr count
            }
        }
        if {$count >= $control_min} {
            set place [snap $x $y]
            if {$place ne ""} {
                add_site {*}$place "control $count"
            }
        }
    }
}

# Every control unit gets a site inside its region.
foreach unit $::control_units {
    set region [unit_region $block $unit]
    lassign $region rx0 ry0 rx1 ry1
    set inside 0
    foreach site $sites {
        lassign $site sx sy
        if {$sx >= $rx0 && $sx <= $rx1 && $sy >= $ry0 && $sy <= $ry1} {
            set inside 1
        }
    }
    if {!$inside} {
        set place [snap [expr {($rx0 + $rx1) / 2}] [expr {($ry0 + $ry1) / 2}] $region]
        if {$place eq ""} {
            spares_fail "no free site inside $unit's region"
        }
        add_site {*}$place "unit $unit"
    }
}

# Any logic cell more than 20 um from every site, farthest first
set reach [um 20]
set distances {}
foreach centre $logic {
    lassign $centre cx cy
    set nearest ""
    foreach site $sites {
        lassign $site sx sy
        set distance [expr {abs($cx - $sx) + abs($cy - $sy)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    lappend distances $nearest
}
while {1} {
    set worst -1
    set worst_distance $reach
    set index 0
    foreach distance $distances {
        if {$distance > $worst_distance} {
            set worst $index
            set worst_distance $distance
        }
        incr index
    }
    if {$worst < 0} {
        break
    }
    lassign [lindex $logic $worst] cx cy
    set place [snap $cx $cy]
    if {$place eq ""} {
        spares_fail "no free site within 10 um of the cell at ([ord::dbu_to_microns $cx], [ord::dbu_to_microns $cy])"
    }
    add_site {*}$place "reach [ord::dbu_to_microns $worst_distance]"
    lassign $place sx sy
    set updated {}
    foreach centre $logic distance $distances {
        lassign $centre cx cy
        lappend updated [expr {min($distance, abs($cx - $sx) + abs($cy - $sy))}]
    }
    set distances $updated
}
set farthest 0
foreach distance $distances {
    set farthest [expr {max($farthest, $distance)}]
}

set sites [lsort -integer -index 0 [lsort -integer -index 1 $sites]]
set cluster_cells 1
set cluster_width [[$db findMaster $::spare_tie] getWidth]
foreach {kind master count} $::spare_cells {
    set found [$db findMaster $master]
    if {$found eq "NULL"} {
        spares_fail "no master $master"
    }
    incr cluster_cells $count
    incr cluster_width [expr {$count * [$found getWidth]}]
}
set row_height [[$db findMaster $::spare_tie] getHeight]
set cluster_um2 [expr {[ord::dbu_to_microns $cluster_width] * [ord::dbu_to_microns $row_height]}]
set reasons [dict create]
foreach site $sites {
    dict incr reasons [lindex [lindex $site 2] 0]
}
puts [format "SPARES PLAN: %d clusters (%s; %d grid points dropped), %d cells, %.1f um2; farthest logic cell %.1f um from a site" \
    [llength $sites] [join [lmap {reason count} $reasons {string cat "$count $reason"}] ", "] $dropped \
    [expr {[llength $sites] * $cluster_cells}] [expr {[llength $sites] * $cluster_um2}] [ord::dbu_to_microns $farthest]]
set index 0
foreach site $sites {
    lassign $site sx sy reason
    puts [format "SPARES SITE %03d (%7.2f, %7.2f) %s" $index [ord::dbu_to_microns $sx] [ord::dbu_to_microns $sy] $reason]
    incr index
}
if {[info exists ::env(SPARES_PLAN_ONLY)] && $::env(SPARES_PLAN_ONLY)} {
    exit 0
}

# Snapshot for the frozen cells and the nets to route
set before_insts [dict create]
foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [$inst getLocation]
}
set before_nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set before_nets [$net getName] [llength [$net getITerms]]
    }
}

global_route -start_incremental

# Fill runs: abutting fill cells in a row, west to east
set fill_masters $::env(FILL_CELLS)
set rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
}
set runs {}
dict for {y fills} $rows {
    set run {}
    foreach fill [lsort -integer -index 0 $fills] {
        lassign $fill x0 x1 inst
        if {[llength $run] && $x0 != [lindex $run 1]} {
            lappend runs [list $y {*}$run]
            set run {}
        }
        if {[llength $run]} {
            set run [list [lindex $run 0] $x1 [concat [lindex $run 2] [list $inst]]]
        } else {
            set run [list $x0 $x1 [list $inst]]
        }
    }
    if {[llength $run]} {
        lappend runs [list $y {*}$run]
    }
}

# A cluster is packed, widest cells first, into the fill runs nearest its
# site, each piece abutted and centred on the site where the run allows,
# so that its tie net stays within a few rows. Cells keep the row's
# orientation.
set row_height [[$db findMaster $::spare_tie] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set cluster_masters {}
foreach {kind master count} $::spare_cells {
    for {set i 0} {$i < $count} {incr i} {
        lappend cluster_masters [list $kind $master $i [[$db findMaster $master] getWidth]]
    }
}
lappend cluster_masters [list tie $::spare_tie 0 [[$db findMaster $::spare_tie] getWidth]]
set cluster_masters [lsort -integer -decreasing -index 3 $cluster_masters]

set new_cells {}
set tie_nets {}
set removed_fill 0
set used [dict create]
set cluster 0
foreach site $sites {
    lassign $site sx sy
    set net [odb::dbNet_create $block [spare_tie_net $cluster]]
    lappend tie_nets $net

    set near {}
    set index 0
    foreach run $runs {
        lassign $run ry x0 x1 fills
        set dy [expr {abs($ry + $row_height / 2 - $sy)}]
        if {![dict exists $used $index] && $dy <= [um 3] && $x0 < $sx + [um 10] && $x1 > $sx - [um 10]} {
            set dx [expr {$sx < $x0 ? $x0 - $sx : ($sx > $x1 ? $sx - $x1 : 0)}]
            lappend near [list [expr {$dx + $dy}] $index]
        }
        incr index
    }
    set left $cluster_masters
    foreach entry [lsort -integer -index 0 $near] {
        if {![llength $left]} {
            break
        }
        set index [lindex $entry 1]
        lassign [lindex $runs $index] ry x0 x1 fills
        set piece {}
        set rest {}
        set width 0
        foreach cell $left {
            if {$width + [lindex $cell 3] <= $x1 - $x0} {
                lappend piece $cell
                incr width [lindex $cell 3]
            } else {
                lappend rest $cell
            }
        }
        if {![llength $piece]} {
            continue
        }
        set x [expr {min(max($sx - $width / 2, $x0), $x1 - $width)}]
        set x [expr {$x0 + ($x - $x0) / $site_width * $site_width}]
        if {![box_free $x $ry [expr {$x + $width}] [expr {$ry + $row_height}]]} {
            continue
        }
        dict set used $index 1
        set orient [[lindex $fills 0] getOrient]
        foreach inst $fills {
            odb::dbInst_destroy $inst
            incr removed_fill
        }
        foreach cell $piece {
            lassign $cell kind master i
            set name [expr {$kind eq "tie" ? [spare_tie_name $cluster] : [spare_name $cluster $kind $i]}]
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            if {$inst eq "NULL"} {
                spares_fail "cannot make $name"
            }
            $inst setOrient $orient
            $inst setLocation $x $ry
            $inst setPlacementStatus PLACED
            lappend new_cells $inst
            incr x [[$inst getMaster] getWidth]
            if {$kind eq "tie"} {
                [$inst findITerm $::spare_tie_pin] connect $net
                continue
            }
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                    $iterm connect $net
                }
            }
        }
        set left $rest
    }
    if {[llength $left]} {
        spares_fail "[llength $left] cells of cluster $cluster find no fill within 10 um of its site ([ord::dbu_to_microns $sx], [ord::dbu_to_microns $sy])"
    }
    incr cluster
}
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_spares_placed.odb

set moved 0
dict for {name location} $before_insts {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne $location} {
        incr moved
        puts "SPARES moved: $name"
    }
}
if {$moved} {
    spares_fail "$moved start cells moved"
}

filler_placement $fill_masters
global_connect
check_placement -verbose

# Routing of the tie nets alone
set rerouted {}
foreach net $tie_nets {
    lappend rerouted [$net getName]
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [string match spare_* $name]} {
        continue
    }
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] != [llength [$net getITerms]]} {
        spares_fail "net $name changed"
    }
}
puts "SPARES cells: [llength $new_cells] new in $cluster clusters, $removed_fill fill cells taken out; [llength $rerouted] nets to route"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_spares.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/6_spares_drc.rpt -verbose 1
if {![design_is_routed]} {
    spares_fail "nets are left unrouted"
}

# Report
set report [open $::env(REPORTS_DIR)/6_spares.rpt w]
puts $report "Spare cells on release 1.1's final database: $cluster clusters, [llength $new_cells] cells new, 0 start cells moved, $removed_fill fill cells taken out, [llength $rerouted] nets routed"
set cluster 0
foreach site $sites {
    lassign $site sx sy reason
    set spread 0
    set x0 ""
    foreach inst $new_cells {
        if {![string match [format "spare_%03d_*" $cluster] [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        set spread [expr {max($spread, abs($cx - $sx) + abs($cy - $sy))}]
    }
    puts $report [format "cluster %03d site (%7.2f, %7.2f) cells within %.2f um of the site; %s" $cluster \
        [ord::dbu_to_microns $sx] [ord::dbu_to_microns $sy] [ord::dbu_to_microns $spread] $reason]
    incr cluster
}
puts $report "nets routed: [lsort $rerouted]"
close $report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/6_spares_start.sdc $::env(RESULTS_DIR)/5_route.sdc
puts "SPARES DONE"

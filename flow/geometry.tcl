# Floorplan geometry that every hook and the floorplan check derive from the die

# Die box in um: {x0 y0 x1 y1}
proc die_box {} {
    set box [[ord::get_db_block] getDieArea]
    return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Core box in um: {x0 y0 x1 y1}
proc core_box {} {
    set box [[ord::get_db_block] getCoreArea]
    return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# TSV keep-out: a square of a third of the die height, centred a third of the
# die width in from the west edge and at half height. We round it outward to
# the placement grid (0.054 um sites, 0.27 um rows) so that no row ends inside.
proc keepout_box {} {
    lassign [die_box] x0 y0 x1 y1
    set side [expr {($y1 - $y0) / 3.0}]
    set centre_x [expr {$x0 + ($x1 - $x0) / 3.0}]
    set centre_y [expr {($y0 + $y1) / 2.0}]
    set west [expr {0.054 * floor(($centre_x - $side / 2.0) / 0.054)}]
    set east [expr {0.054 * ceil(($centre_x + $side / 2.0) / 0.054)}]
    set south [expr {0.27 * floor(($centre_y - $side / 2.0) / 0.27)}]
    set north [expr {0.27 * ceil(($centre_y + $side / 2.0) / 0.27)}]
    return [list $west $south $east $north]
}

# Bump array: 50 um pitch from the offset, VDD and VSS alternating in a
# checkerboard, 20 um landings. Returns {column row x y net} for every bump
# position whose landing centre lies inside the die.
proc bump_positions {offset} {
    lassign [die_box] x0 y0 x1 y1
    lassign $offset offset_x offset_y
    set positions {}
    for {set row 0} {$offset_y + 50.0 * $row < $y1} {incr row} {
        for {set column 0} {$offset_x + 50.0 * $column < $x1} {incr column} {
            set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
            lappend positions [list $column $row [expr {$x0 + $offset_x + 50.0 * $column}] \
                [expr {$y0 + $offset_y + 50.0 * $row}] $net]
        }
    }
    return $positions
}

# Weight store: two upright banks (20.33 um wide) facing each other across
# the fetch channel, with the result strip between the east bank and the
# core's east edge. Returns the west edges {west_bank east_bank} in um.
proc store_columns {} {
    lassign [core_box] core_x0 core_y0 core_x1 core_y1
    set result_strip 18.0
    set fetch_channel 24.0
    set east_bank [expr {$core_x1 - $result_strip - 20.33}]
    set west_bank [expr {$east_bank - $fetch_channel - 20.33}]
    return [list $west_bank $east_bank]
}

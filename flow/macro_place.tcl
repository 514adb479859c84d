# SRAM placement, by query

source $::env(FLOW_DIR)/geometry.tcl
set block [ord::get_db_block]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [keepout_box] keepout_x0 keepout_y0 keepout_x1 keepout_y1

# Rows end 2 um from a macro, so channels of 18 um leave rows of 14 um, the
# shortest that still get a tap cell.
set channel 18.0

proc macros_of {master_name} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

# place_macro checks the unrotated outline against the core, so we set the
# orientation and the lower-left corner in the database directly. The corner
# is then moved down or west by less than a track pitch (up, for a macro on the
# core's south edge), so that the signal pins sit on the 0.048 um tracks of M4
# (pins on a west or east edge) or M5 (pins on a north or south edge) and the
# router can reach them.
proc place_at {name x y orientation} {
    lassign [core_box] core_x0 core_y0 core_x1 core_y1
    set inst [[ord::get_db_block] findInst $name]
    $inst setOrient $orientation
    $inst setLocation [ord::microns_to_dbu [expr {round($x * 1000.0) / 1000.0}]] \
        [ord::microns_to_dbu [expr {round($y * 1000.0) / 1000.0}]]

    set pin_xs {}
    set pin_ys {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set pin_box [$iterm getBBox]
            lappend pin_xs [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            lappend pin_ys [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        }
    }
    if {[tcl::mathfunc::max {*}$pin_xs] == [tcl::mathfunc::min {*}$pin_xs]} {
        set pin_y [ord::dbu_to_microns [lindex $pin_ys 0]]
        set offset [expr {fmod(round(($pin_y - 0.012) * 1000.0) + 480000, 48) / 1000.0}]
        if {abs($y - $core_y0) < 1e-3 && $offset > 0} {
            set y [expr {$y + 0.048 - $offset}]
        } else {
            set y [expr {$y - $offset}]
        }
    } else {
        set pin_x [ord::dbu_to_microns [lindex $pin_xs 0]]
        set x [expr {$x - fmod(round(($pin_x - 0.012) * 1000.0) + 480000, 48) / 1000.0}]
    }
    $inst setLocation [ord::microns_to_dbu [expr {round($x * 1000.0) / 1000.0}]] \
        [ord::microns_to_dbu [expr {round($y * 1000.0) / 1000.0}]]
    $inst setPlacementStatus FIRM
}

# Weight store: upright banks from the south edge of the core to within a
# row of its north edge, the west one mirrored so that both pin edges face the
# fetch channel between them.
set store_banks [macros_of fakeram7_2048x39]
if {[llength $store_banks] != 2} {
    error "expected 2 weight-store banks, found [llength $store_banks]"
}
lassign [store_columns] west_bank east_bank
place_at [lindex $store_banks 0] $west_bank $core_y0 MY
place_at [lindex $store_banks 1] $east_bank $core_y0 R0

# Feature rows: one pair south and one north of the keep-out, each pair facing
# itself across a channel, flush with the core's edge. Banks 0 and 1 (a pair)
# are the south ones. MY turns the west bank's pins east.
set row_banks [macros_of fakeram_256x64]
if {[llength $row_banks] != 4} {
    error "expected 4 feature-row banks, found [llength $row_banks]"
}
set pair_width [expr {2 * 16.72 + $channel}]
set west_column [expr {($keepout_x0 + $keepout_x1 - $pair_width) / 2.0}]
set east_column [expr {$west_column + 16.72 + $channel}]
set north_row [expr {$core_y1 - 42.0}]
place_at [lindex $row_banks 0] $west_column $core_y0 MY
place_at [lindex $row_banks 1] $east_column $core_y0 R0
place_at [lindex $row_banks 2] $west_column $north_row MY
place_at [lindex $row_banks 3] $east_column $north_row R0

# Decoded-weight buffers: one column against the west weight-store bank, pins
# facing west, lane 0 in the north third of the core and the last lane in the
# south third
set buffers [macros_of fakeregfile_128x64]
set lanes [llength $buffers]
set buffer_x [expr {$west_bank - 8.36}]
foreach name $buffers {
    if {![regexp {g_lane\W*(\d+)} $name -> lane]} {
        error "cannot tell the lane of decoded-weight buffer $name"
    }
    set centre [expr {$core_y1 - ($lane + 0.5) * ($core_y1 - $core_y0) / $lanes}]
    place_at $name $buffer_x [expr {$centre - 16.8}] R0
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts [format "Macro %s %s: x %.3f to %.3f, y %.3f to %.3f um" [$inst getName] [$inst getOrient] \
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
            [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
}

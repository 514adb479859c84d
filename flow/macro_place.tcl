# SRAM placement, by query

source $::env(FLOW_DIR)/geometry.tcl
set block [ord::get_db_block]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [keepout_box] keepout_x0 keepout_y0 keepout_x1 keepout_y1
set middle [expr {($core_y0 + $core_y1) / 2.0}]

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
# is then moved down or west by less than a track pitch, so that the signal
# pins sit on the 0.048 um tracks of M4 (pins on a west or east edge) or M5
# (pins on a north or south edge) and the router can reach them.
proc place_at {name x y orientation} {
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
        set y [expr {$y - fmod(round(($pin_y - 0.012) * 1000.0) + 480000, 48) / 1000.0}]
    } else {
        set pin_x [ord::dbu_to_microns [lindex $pin_xs 0]]
        set x [expr {$x - fmod(round(($pin_x - 0.012) * 1000.0) + 480000, 48) / 1000.0}]
    }
    $inst setLocation [ord::microns_to_dbu [expr {round($x * 1000.0) / 1000.0}]] \
        [ord::microns_to_dbu [expr {round($y * 1000.0) / 1000.0}]]
    $inst setPlacementStatus FIRM
}

# Weight store: strips of 166.6 x 20.3 um along the north and south edges,
# flush east, pins facing the core. R90 puts the pins on the south edge, R270
# on the north edge.
set store_banks [macros_of fakeram7_2048x39]
if {[llength $store_banks] != 2} {
    error "expected 2 weight-store banks, found [llength $store_banks]"
}
set store_x [expr {$core_x1 - 166.6}]
place_at [lindex $store_banks 0] $store_x [expr {$core_y1 - 20.33}] R90
place_at [lindex $store_banks 1] $store_x $core_y0 R270

# Feature rows: two columns of two west of the keep-out, facing each other
# across the channel that holds the pixel writer and the read align stage.
# Banks 0 and 1 (a pair) sit below the middle, 2 and 3 above it.
# The east column is flush with the keep-out, and MY turns the west column's
# pins east.
set row_banks [macros_of fakeram_256x64]
if {[llength $row_banks] != 4} {
    error "expected 4 feature-row banks, found [llength $row_banks]"
}
set east_column [expr {$keepout_x0 - 16.72}]
set west_column [expr {$east_column - $channel - 16.72}]
set lower [expr {$middle - 4.0 - 42.0}]
set upper [expr {$middle + 4.0}]
place_at [lindex $row_banks 0] $west_column $lower MY
place_at [lindex $row_banks 1] $east_column $lower R0
place_at [lindex $row_banks 2] $west_column $upper MY
place_at [lindex $row_banks 3] $east_column $upper R0

# Decoded-weight buffers at the east ends of their lanes, pins facing the
# lane, the first half of the lanes north of the middle and the rest south,
# in lane order from west to east
set buffers [macros_of fakeregfile_128x64]
set lanes [llength $buffers]
set north_lanes [expr {($lanes + 1) / 2}]
set first_x [expr {$keepout_x1 + 0.55 * ($core_x1 - $keepout_x1)}]
set north_y [expr {($middle + $core_y1 - 20.33) / 2.0 - 16.8}]
set south_y [expr {($middle + $core_y0 + 20.33) / 2.0 - 16.8}]
foreach name $buffers {
    if {![regexp {g_lane\W*(\d+)} $name -> lane]} {
        error "cannot tell the lane of decoded-weight buffer $name"
    }
    if {$lane < $north_lanes} {
        place_at $name [expr {$first_x + $lane * (8.36 + $channel)}] $north_y R0
    } else {
        place_at $name [expr {$first_x + ($lane - $north_lanes) * (8.36 + $channel)}] $south_y R0
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts [format "Macro %s %s: x %.3f to %.3f, y %.3f to %.3f um" [$inst getName] [$inst getOrient] \
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
            [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
}

# Keep-out, pins and scan flops, after the outline is made

source $::env(FLOW_DIR)/geometry.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# TSV keep-out
# A hard placement blockage and an obstruction on every metal layer, so that no
# cell, wire, via or strap enters it.
lassign [keepout_box] keepout_x0 keepout_y0 keepout_x1 keepout_y1
set keepout_dbu [list [ord::microns_to_dbu $keepout_x0] [ord::microns_to_dbu $keepout_y0] \
    [ord::microns_to_dbu $keepout_x1] [ord::microns_to_dbu $keepout_y1]]
odb::dbBlockage_create $block {*}$keepout_dbu
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer {*}$keepout_dbu
    }
}
puts [format "Keep-out: x %.3f to %.3f, y %.3f to %.3f um" $keepout_x0 $keepout_x1 $keepout_y0 $keepout_y1]

# The tap cell step cuts rows at macros only, so we end the rows at the
# keep-out's west and east edges ourselves. The rows just above and below it
# are cut as well, because their outer rails would lie half inside.
lassign $keepout_dbu cut_x0 cut_y0 cut_x1 cut_y1
set row_height [ord::microns_to_dbu 0.27]
set cut_y0 [expr {$cut_y0 - $row_height}]
set cut_y1 [expr {$cut_y1 + $row_height}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $cut_y0 || [$box yMin] >= $cut_y1 || [$box xMax] <= $cut_x0 || [$box xMin] >= $cut_x1} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orientation [$row getOrient]
    set pitch [$row getSpacing]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set row_y [$box yMin]
    odb::dbRow_destroy $row
    if {$cut_x0 - $row_x0 >= $pitch} {
        odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orientation HORIZONTAL \
            [expr {($cut_x0 - $row_x0) / $pitch}] $pitch
    }
    if {$row_x1 - $cut_x1 >= $pitch} {
        odb::dbRow_create $block ${name}_east $site $cut_x1 $row_y $orientation HORIZONTAL \
            [expr {($row_x1 - $cut_x1) / $pitch}] $pitch
    }
}

# Pins
# Buses are spread in bit order over their stretch of edge, on M4 tracks for
# the west and east edges and M5 tracks for the south edge.
proc spread_pins {names edge from to} {
    lassign [die_box] die_x0 die_y0 die_x1 die_y1
    set step [expr {($to - $from) / max(1, [llength $names] - 1)}]
    set position $from
    foreach name $names {
        set track [expr {0.012 + 0.048 * round(($position - 0.012) / 0.048)}]
        switch $edge {
            west  { place_pin -pin_name $name -layer M4 -location [list $die_x0 $track] -pin_size {0.192 0.024} -force_to_die_boundary }
            east  { place_pin -pin_name $name -layer M4 -location [list $die_x1 $track] -pin_size {0.192 0.024} -force_to_die_boundary }
            south { place_pin -pin_name $name -layer M5 -location [list $track $die_y0] -pin_size {0.024 0.192} -force_to_die_boundary }
        }
        set position [expr {$position + $step}]
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

lassign [die_box] die_x0 die_y0 die_x1 die_y1
set die_height [expr {$die_y1 - $die_y0}]
set die_width [expr {$die_x1 - $die_x0}]

# Pixels on the west edge beside the feature-row banks, weight load above them.
spread_pins [concat [bus pix_data 64] pix_first pix_valid pix_ready] west \
    [expr {0.17 * $die_height}] [expr {0.83 * $die_height}]
spread_pins [concat [bus wld_data 32] wld_first wld_valid wld_ready] west \
    [expr {0.86 * $die_height}] [expr {0.99 * $die_height}]

# Results on the east edge, beside the result strip
spread_pins [concat [bus res_data 64] res_first res_valid res_ready] east \
    [expr {0.2 * $die_height}] [expr {0.8 * $die_height}]

# Clocks, resets, ring and test ports on the south edge, west of the south
# feature-row pair, whose banks stand on that edge
set south_pins [concat ring_clk ring_rst_n [bus ring_in_data 8] ring_in_valid \
    [bus ring_out_data 8] ring_out_valid core_clk core_rst_n \
    test_mode scan_enable mbist_mode mbist_start mbist_done mbist_fail \
    [bus scan_in 8] [bus scan_out 8]]
set row_pair_x0 [expr {($keepout_x0 + $keepout_x1 - 2 * 16.72 - 18.0) / 2.0}]
spread_pins $south_pins south [expr {0.02 * $die_width}] [expr {$row_pair_x0 - 4.0}]

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "FIRM" && [$bterm getFirstPinPlacementStatus] ne "FIXED"} {
        error "pin [$bterm getName] has no place on the edge"
    }
}

source $::env(FLOW_DIR)/macro_place.tcl
source $::env(FLOW_DIR)/scan_swap.tcl

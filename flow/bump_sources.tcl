# Sign-off supply sources (sources.VDD and sources.VSS of the [power] table)

source $::env(FLOW_DIR)/geometry.tcl
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
lassign [keepout_box] keepout_x0 keepout_y0 keepout_x1 keepout_y1

# Three points on each strap of the bump's net that crosses its 20 um landing:
# at the landing's centre height and 8 um above and below it, since the bump
# joins the strap along the whole landing. The bump in the keep-out is left
# out.
set points {VDD {} VSS {}}
foreach position [bump_positions $::env(NPU_BUMP_OFFSET)] {
    lassign $position column row x y net
    if {$x > $keepout_x0 && $x < $keepout_x1 && $y > $keepout_y0 && $y < $keepout_y1} {
        continue
    }
    set found 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            set strap_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set strap_y0 [ord::dbu_to_microns [$box yMin]]
            set strap_y1 [ord::dbu_to_microns [$box yMax]]
            if {abs($strap_x - $x) <= 10.0 - 0.8 && $strap_y0 <= $y - 8.0 && $strap_y1 >= $y + 8.0} {
                foreach point_y [list [expr {$y - 8.0}] $y [expr {$y + 8.0}]] {
                    dict lappend points $net [format {["M9", %.3f, %.3f]} $strap_x $point_y]
                }
                incr found
            }
        }
    }
    if {!$found} {
        error "no $net strap on M9 under the bump at ($x, $y)"
    }
}

set table ""
foreach net {VDD VSS} {
    append table "sources.$net = \[\n    [join [dict get $points $net] ",\n    "]\n\]\n"
}
puts -nonewline $table
set file [open $::env(SOURCES_FILE) w]
puts -nonewline $file $table
close $file

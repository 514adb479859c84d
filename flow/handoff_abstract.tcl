# LEF abstract and physical netlist of the routed block (HANDOFF_DB)

foreach name {HANDOFF_DB HANDOFF_LEF HANDOFF_PHYSICAL_NETLIST HANDOFF_BUMP_OFFSET} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "HANDOFF FAIL: $name is not set"
        exit 1
    }
}
read_db $::env(HANDOFF_DB)
source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Boxes are {x0 y0 x1 y1} in database units from here on
proc to_dbu {box} {
    global dbu
    return [lmap value $box {expr {round($value * $dbu)}}]
}

# A box less a list of holes, as rectangles that do not overlap
proc box_difference {box holes} {
    set pieces [list $box]
    foreach hole $holes {
        lassign $hole hole_x0 hole_y0 hole_x1 hole_y1
        set kept {}
        foreach piece $pieces {
            lassign $piece x0 y0 x1 y1
            if {$hole_x0 >= $x1 || $hole_x1 <= $x0 || $hole_y0 >= $y1 || $hole_y1 <= $y0} {
                lappend kept $piece
                continue
            }
            set low [expr {max($y0, $hole_y0)}]
            set high [expr {min($y1, $hole_y1)}]
            if {$hole_y0 > $y0} {
                lappend kept [list $x0 $y0 $x1 $hole_y0]
            }
            if {$hole_y1 < $y1} {
                lappend kept [list $x0 $hole_y1 $x1 $y1]
            }
            if {$hole_x0 > $x0} {
                lappend kept [list $x0 $low $hole_x0 $high]
            }
            if {$hole_x1 < $x1} {
                lappend kept [list $hole_x1 $low $x1 $high]
            }
        }
        set pieces $kept
    }
    return $pieces
}

proc lef_rects {boxes indent} {
    global dbu
    set lines {}
    foreach box $boxes {
        lappend lines "$indent[format {RECT %.3f %.3f %.3f %.3f ;} {*}[lmap value $box {expr {double($value) / $dbu}}]]"
    }
    return [join $lines \n]
}

set die [to_dbu [die_box]]
set keepout [to_dbu [keepout_box]]

# Landings and the straps under them
# Every bump outside the keep-out lands on a 20 um square. Its own net's M9
# straps inside the square become that net's pin shapes, the same straps that
# carry sign-off's IR feed points (flow/bump_sources.tcl).
lassign [keepout_box] keepout_x0 keepout_y0 keepout_x1 keepout_y1
set landings {}
set supply_shapes {VDD {} VSS {}}
foreach position [bump_positions $::env(HANDOFF_BUMP_OFFSET)] {
    lassign $position column row x y net
    if {$x > $keepout_x0 && $x < $keepout_x1 && $y > $keepout_y0 && $y < $keepout_y1} {
        continue
    }
    lassign [to_dbu [list [expr {$x - 10.0}] [expr {$y - 10.0}] [expr {$x + 10.0}] [expr {$y + 10.0}]]] \
        landing_x0 landing_y0 landing_x1 landing_y1
    lappend landings [list $landing_x0 $landing_y0 $landing_x1 $landing_y1]
    set found 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            set x0 [expr {max([$box xMin], $landing_x0)}]
            set x1 [expr {min([$box xMax], $landing_x1)}]
            set y0 [expr {max([$box yMin], $landing_y0)}]
            set y1 [expr {min([$box yMax], $landing_y1)}]
            if {$x0 < $x1 && $y0 < $y1} {
                dict lappend supply_shapes $net [list $x0 $y0 $x1 $y1]
                incr found
            }
        }
    }
    if {!$found} {
        puts "HANDOFF FAIL: no $net strap on M9 under the landing at ($x, $y)"
        exit 1
    }
}

# Pad openings
# The top's own 20 um landing must keep the Pad layer's spacing for wide
# shapes (3 um in the kit's tech LEF) to the obstruction round it, so each
# opening is larger than its landing by that much.
set pad_clearance [expr {round(3.0 * $dbu)}]
set pad_openings [lmap landing $landings {
    lassign $landing x0 y0 x1 y1
    list [expr {$x0 - $pad_clearance}] [expr {$y0 - $pad_clearance}] \
        [expr {$x1 + $pad_clearance}] [expr {$y1 + $pad_clearance}]
}]

# Abstract from the tool, for the signal pins and the occupied layers
set raw $::env(HANDOFF_LEF).raw
write_abstract_lef -bloat_occupied_layers $raw
set source_file [open $raw]
set text [read $source_file]
close $source_file
file delete $raw

# Supply pins on the straps under their own landings only
foreach {net use} {VDD POWER VSS GROUND} {
    set pin [join [list "  PIN $net" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT" "      LAYER M9 ;" \
        [lef_rects [dict get $supply_shapes $net] "        "] "    END" "  END $net"] \n]
    if {![regsub "  PIN $net\n.*?\n  END $net\n" $text "$pin\n" text]} {
        puts "HANDOFF FAIL: no pin $net in the abstract"
        exit 1
    }
}

# Obstructions
# Every layer that the tool found occupied is obstructed over the die less
# the keep-out, Pad also less the landings' openings, and M9 less the supply
# pins. The OVERLAP shapes give the top the same rectilinear outline. OVERLAP
# goes last because the kit's tech LEF has no OVERLAP layer, and OpenROAD
# drops the rest of an OBS after a layer that it does not know.
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> raw_obstructions]} {
    puts "HANDOFF FAIL: no obstructions in the abstract"
    exit 1
}
set layers [lmap {line layer} [regexp -all -inline -line {^\s*LAYER (\S+) ;} $raw_obstructions] {set layer}]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad} {
    if {$layer ni $layers} {
        lappend layers $layer
    }
}
set obstructions [list "  OBS"]
foreach layer $layers {
    set holes [list $keepout]
    if {$layer eq "Pad"} {
        lappend holes {*}$pad_openings
    } elseif {$layer eq "M9"} {
        lappend holes {*}[dict get $supply_shapes VDD] {*}[dict get $supply_shapes VSS]
    }
    lappend obstructions "    LAYER $layer ;" [lef_rects [box_difference $die $holes] "      "]
}
lappend obstructions "    LAYER OVERLAP ;" [lef_rects [box_difference $die [list $keepout]] "      "] "  END"
regsub {\n  OBS\n.*?\n  END\n} $text "\n[join $obstructions \n]\n" text

set target [open $::env(HANDOFF_LEF) w]
puts $target "# Generated by make handoff (flow/handoff_abstract.tcl)"
puts -nonewline $target $text
close $target

# Netlist with fill, tap and decap cells and the supply pins
write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL_NETLIST)
puts "HANDOFF ABSTRACT written: $::env(HANDOFF_LEF), [llength $landings] landings, [llength $layers] layers obstructed"

# Shapes for the abstract check: the floorplan's geometry from the block
# (SHAPES_DB), or the abstract as OpenROAD reads it (SHAPES_ABSTRACT)

foreach name {SHAPES_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "SHAPES FAIL: $name is not set"
        exit 1
    }
}
set out [open $::env(SHAPES_OUT) w]

proc row {args} {
    global out
    puts $out [join $args \t]
}

proc box_row {kind name box} {
    row $kind $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

if {[info exists ::env(SHAPES_DB)]} {
    read_db $::env(SHAPES_DB)
    source $::env(SHAPES_GEOMETRY)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    row dbu $dbu

    # Die, keep-out and bump landings by the floorplan's rules
    row die {*}[lmap value [die_box] {expr {round($value * $dbu)}}]
    set keepout [keepout_box]
    row keepout {*}[lmap value $keepout {expr {round($value * $dbu)}}]
    lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
    foreach position [bump_positions $::env(SHAPES_BUMP_OFFSET)] {
        lassign $position column row x y net
        set inside [expr {$x > $keepout_x0 && $x < $keepout_x1 && $y > $keepout_y0 && $y < $keepout_y1}]
        row [expr {$inside ? "left_out" : "landing"}] $net \
            {*}[lmap value [list [expr {$x - 10.0}] [expr {$y - 10.0}] [expr {$x + 10.0}] [expr {$y + 10.0}]] \
                {expr {round($value * $dbu)}}]
    }

    # Supply straps on M9
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                    box_row strap $net $box
                }
            }
        }
    }

    # Layers that the block uses: every routing layer, which its wires and
    # straps may take, and every other layer of its cells and macros but cuts
    set layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            dict set layers [$layer getName] 1
        }
    }
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [[$inst getMaster] getName] [$inst getMaster]
    }
    dict for {name master} $masters {
        set shapes [$master getObstructions]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                lappend shapes {*}[$mpin getGeometry]
            }
        }
        foreach shape $shapes {
            if {![$shape isVia] && [[$shape getTechLayer] getType] ne "CUT"} {
                dict set layers [[$shape getTechLayer] getName] 1
            }
        }
    }
    foreach layer [dict keys $layers] {
        row layer $layer
    }

    # Ports
    foreach bterm [$block getBTerms] {
        row port [$bterm getName] [$bterm getIoType] [$bterm getSigType]
    }
} else {
    read_lef $::env(SHAPES_TECH_LEF)
    read_lef $::env(SHAPES_ABSTRACT)
    set master [[ord::get_db] findMaster raiatea_npu]
    if {$master eq "NULL"} {
        puts "SHAPES FAIL: no raiatea_npu in $::env(SHAPES_ABSTRACT)"
        exit 1
    }
    row size [$master getWidth] [$master getHeight]
    foreach box [$master getObstructions] {
        box_row obstruction [[$box getTechLayer] getName] $box
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                box_row pin [$mterm getName] $box
            }
        }
    }
}
close $out
puts "SHAPES DONE"

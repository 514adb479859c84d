# After the clock tree
#
# Each SRAM clock pin joins the leaf net of the register nearest the pin on its own
# clock net (the same net or a net below it in the tree), so the SRAM sees the
# registers' insertion delay.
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
    $iterm connect $best
}
utl::info FLW 903 "Hung [llength $::npu_sram_clocks] SRAM clock pins on the register tree."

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

# Scan chains stitched by location, after global placement

set block [ord::get_db_block]

# Clock domain of a clock net: follow it back through buffers, inverters and
# clock gates to the clock port. Nets already traced are remembered.
set ::clock_roots {}
proc clock_root {net} {
    if {$net eq "NULL"} {
        return ""
    }
    set name [$net getName]
    if {[dict exists $::clock_roots $name]} {
        return [dict get $::clock_roots $name]
    }
    set root ""
    foreach bterm [$net getBTerms] {
        set root [$bterm getName]
    }
    if {$root eq ""} {
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set inst [$other getInst]
                set input [$inst findITerm CLK]
                if {$input eq "NULL"} {
                    set input [$inst findITerm A]
                }
                if {$input ne "NULL"} {
                    set root [clock_root [$input getNet]]
                }
            }
        }
    }
    dict set ::clock_roots $name $root
    return $root
}

# Flops whose D input cone, within a few gates, starts at a flop of the other
# clock domain
proc crossing_capture {inst domain_of} {
    set frontier [list [$inst findITerm D]]
    for {set level 0} {$level < 4} {incr level} {
        set next {}
        foreach iterm $frontier {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach other [$net getITerms] {
                if {![$other isOutputSignal]} {
                    continue
                }
                set source [$other getInst]
                set name [$source getName]
                if {[dict exists $domain_of $name]} {
                    if {[dict get $domain_of $name] ne [dict get $domain_of [$inst getName]]} {
                        return 1
                    }
                    continue
                }
                foreach input [$source getITerms] {
                    if {[$input isInputSignal]} {
                        lappend next $input
                    }
                }
            }
        }
        set frontier $next
    }
    return 0
}

# Every register has a domain, the reset synchronizers' flops (not scan flops)
# too, so that a crossing from them is seen.
set core_flops {}
set ring_flops {}
set domain_of {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
        continue
    }
    set root [clock_root [$clock getNet]]
    dict set domain_of [$inst getName] $root
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    switch $root {
        core_clk { lappend core_flops [list $inst $x $y] }
        ring_clk { lappend ring_flops [list $inst $x $y] }
        default { error "scan flop [$inst getName] has no clock from core_clk or ring_clk" }
    }
}

# Order a slice: north through its west half and back south through its east
# half, since the scan ports are on the south edge,
# each half in bands of 14 rows (3.78 um) crossed alternately west and east.
# For a slice of about 40 x 150 um and 1,400 flops the band height that
# balances the crossings against the jumps within a band is about 3.7 um.
proc snake {flops northward} {
    set band [ord::microns_to_dbu 3.78]
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {$y / $band}]
        set key [expr {$northward ? $row : -$row}]
        lappend keyed [list $key [expr {$row % 2 ? -$x : $x}] $flop]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

proc serpentine {flops} {
    set by_x [lsort -integer -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    return [concat [snake [lrange $by_x 0 [expr {$half - 1}]] 1] [snake [lrange $by_x $half end] 0]]
}

# Chains 0 to 6 take the core_clk flops in seven slices of equal count from
# west to east, and chain 7 the ring_clk flops, so no chain changes clock.
set chains {}
set core_by_x [lsort -integer -index 1 $core_flops]
set count [llength $core_by_x]
for {set chain 0} {$chain < 7} {incr chain} {
    set first [expr {$chain * $count / 7}]
    set last [expr {($chain + 1) * $count / 7 - 1}]
    lappend chains [serpentine [lrange $core_by_x $first $last]]
}
lappend chains [serpentine $ring_flops]

# A port buffer goes beside its pin, 1 um inside the core; the detailed placer
# legalizes it.
proc place_beside_pin {buffer bterm} {
    set block [ord::get_db_block]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set margin [ord::microns_to_dbu 1.0]
    set x [expr {max([$core xMin] + $margin, min([$core xMax] - $margin, [$pin_box xMin]))}]
    set y [expr {max([$core yMin] + $margin, min([$core yMax] - $margin, [$pin_box yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Stitch scan_in[i] -> SI ... QN -> SI ... QN -> scan_out[i], and write the
# order to scan_chains.txt.
set order_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain 0
foreach flops $chains {
    if {![llength $flops]} {
        error "scan chain $chain has no flops"
    }
    # A chain must not end on a synchronizer's first stage, so the last flop
    # that captures nothing from the other domain moves to the end.
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
        if {![crossing_capture [lindex $flops $index 0] $domain_of]} {
            break
        }
    }
    if {$index < 0} {
        error "every flop of scan chain $chain captures a crossing"
    }
    set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]

    # scan_in[i] is unread in the RTL, so the flow gave it no port buffer. Add
    # one beside the pin: sign-off wants a buffer at each port that switches,
    # and the repair of hold does not buffer a net that a port drives (the
    # first flop of chain 1 kept -69 ps of hold at FF in the tree stage).
    set in_bterm [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$in_bterm getNet]
    set previous_net ""
    foreach iterm [$in_net getITerms] {
        if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set previous_net [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    if {$previous_net eq ""} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "scan_in_buffer_$chain"]
        set previous_net [odb::dbNet_create $block "scan_in_net_$chain"]
        [$buffer findITerm A] connect $in_net
        [$buffer findITerm Y] connect $previous_net
        place_beside_pin $buffer $in_bterm
    }
    foreach entry $flops {
        set inst [lindex $entry 0]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous_net
        set previous_net [[$inst findITerm QN] getNet]
        puts $order_file "$chain [$inst getName]"
    }

    # scan_out[i] is tied low in the RTL. Drive it, or the port buffer that the
    # flow put in front of it, from the last QN instead, and drop the tie cell.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer_input [[$driver getInst] findITerm A]
        set tie_net [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $previous_net
    } else {
        # No port buffer: add one beside the pin, and let the tie cell go.
        set tie_net [odb::dbNet_create $block "scan_out_tie_$chain"]
        if {$driver ne ""} {
            $driver disconnect
            $driver connect $tie_net
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous_net
        [$buffer findITerm Y] connect $port_net
        place_beside_pin $buffer [$block findBTerm "scan_out\[$chain\]"]
    }
    if {$tie_net ne "NULL"} {
        set loads 0
        foreach iterm [$tie_net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
            foreach iterm [$tie_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie_net
        }
    }
    puts "Scan chain $chain: [llength $flops] flops"
    incr chain
}
close $order_file

# The port buffers added before global placement have no supply pins joined yet.
global_connect

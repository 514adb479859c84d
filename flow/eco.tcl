# ECO on the routed database, in rounds
#
# A round repairs slew, setup and hold with parasitics extracted from the
# routed wires, then routes only what changed, and extracts again. Round 1
# reads 5_3_fillcell.odb (the routed database with fill cells, as the route
# stage leaves it), round N reads round N-1's database, and each writes
# 5_4_eco_N.odb. 'make eco' starts each round in a fresh session through the
# flow's run target, so that the flow's settings, corners and Liberty apply,
# stops after the first round whose extraction is clean, and copies the last
# round's database to 5_route.odb, which the final stage reads.
#
# extract_parasitics rewrites the wires that it measures, and the rewrite is
# not geometry-preserving (OpenROAD issue "extract_parasitics corrupts the
# routing it measures"): routed after it, the database of run route-3 showed
# 835,067 violations a third of the way into the first pass. Extraction
# therefore runs in an openroad session of its own, on a saved database, and
# this session only reads the SPEF.

source $::env(SCRIPTS_DIR)/load.tcl

# Extraction session: ECO_EXTRACT names the database, ECO_SPEF the output.
if {[info exists ::env(ECO_EXTRACT)]} {
    load_design $::env(ECO_EXTRACT) 5_route.sdc
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(ECO_SPEF)
    puts "ECO EXTRACTED"
    exit 0
}

set eco_round $::env(ECO_ROUND)
if {$eco_round == 1} {
    set eco_input 5_3_fillcell.odb
} else {
    set eco_input 5_4_eco_[expr {$eco_round - 1}].odb
}
set eco_output 5_4_eco_${eco_round}.odb
load_design $eco_input 5_route.sdc
source $::env(FASTROUTE_TCL)

proc eco_fail {message} {
    puts "ECO FAIL: $message"
    exit 1
}

# The port budgets count from the tree's mean arrival: the SDC is read again
# with the tree built, as after clock tree synthesis.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

# Parasitics of a saved database, extracted in a session of its own and read
# at both corners. ASAP7 has one rule set.
proc eco_extract {database name} {
    set spef $::env(RESULTS_DIR)/$name.spef
    # the previous round's extraction of this database
    if {[file exists $spef] && [file mtime $spef] >= [file mtime $::env(RESULTS_DIR)/$database]} {
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $spef
        }
        return
    }
    set openroad openroad
    if {[info exists ::env(OPENROAD_EXE)]} {
        set openroad $::env(OPENROAD_EXE)
    }
    set ::env(ECO_EXTRACT) $database
    set ::env(ECO_SPEF) $spef
    set status [catch {exec $openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit [info script] 2>@1} output]
    unset ::env(ECO_EXTRACT) ::env(ECO_SPEF)
    if {$status || [string first "ECO EXTRACTED" $output] < 0} {
        puts [join [lrange [split $output "\n"] end-20 end] "\n"]
        eco_fail "extraction of $database did not finish"
    }
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

# Slack in the SDC's unit (ps)
proc eco_report {label} {
    set lines {}
    foreach corner $::env(CORNERS) {
        lappend lines [format "%-6s %-5s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f (ps)" \
            $label $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
    foreach line $lines {
        puts "ECO $line"
    }
    report_check_types -max_slew -max_capacitance -violators
    return $lines
}

if {$eco_round == 1} {
    eco_extract $eco_input 5_4_eco_0_after
} else {
    eco_extract $eco_input 5_4_eco_[expr {$eco_round - 1}]_after
}
set report_lines [eco_report "round $eco_round before"]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

proc eco_clean {} {
    foreach corner $::env(CORNERS) {
        if {[sta::worst_slack -max -corner $corner] < 0 || [sta::worst_slack -min -corner $corner] < 0} {
            return 0
        }
    }
    expr {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}
}

proc eco_write_report {lines} {
    set report [open $::env(REPORTS_DIR)/5_4_eco.rpt [expr {$::eco_round == 1 ? "w" : "a"}]]
    puts $report [join $lines "\n"]
    close $report
}

# Nothing to repair: the routed database goes on unchanged.
if {[eco_clean]} {
    eco_write_report [list "ECO round $eco_round on $eco_input: no violation at either corner, nothing changed" {*}$report_lines]
    orfs_write_db $::env(RESULTS_DIR)/$eco_output
    puts "ECO CLEAN"
    puts "ECO DONE"
    exit 0
}

# Snapshot: each instance's master and place, each signal net's pins
set block [ord::get_db_block]
set before_insts [dict create]
foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set before_nets [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    dict set before_nets [$net getName] [net_pins $net]
}

remove_fillers
global_route -start_incremental

# Clock-gate enables
#
# repair_timing counts no clock-gating check as an endpoint, so a late enable
# is never repaired. In run route-4 the lane gates' enables missed setup by up
# to 71.8 ps at SS: the reset reaches them through six buffers of the reset
# tree (one of them 135 ps), then an AND5 and a NAND2. For each gate whose
# enable misses, the longest run of buffers on its worst path is bypassed:
# a new buffer beside the pin after the run, driven from the run's first
# buffer, takes that pin. The other loads of the run keep their tree.
proc eco_gate_bypass {} {
    set block [ord::get_db_block]
    set count 0
    foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
        set enable [get_pins -of_objects $gate -filter "name == ENA"]
        set ends [find_timing_paths -to $enable -path_delay max]
        if {![llength $ends] || [[lindex $ends 0] slack] >= 0} {
            continue
        }
        # instances along the path, in order, with the pin by which the path
        # enters each
        set hops {}
        # (a path lists its pins from the endpoint back)
        foreach pin [lreverse [[[lindex $ends 0] path] pins]] {
            set name [get_full_name $pin]
            set slash [string last / $name]
            if {$slash < 0} {
                continue
            }
            set inst_name [string range $name 0 [expr {$slash - 1}]]
            if {[llength $hops] == 0 || [lindex $hops end 0] ne $inst_name} {
                lappend hops [list $inst_name [string range $name [expr {$slash + 1}] end]]
            }
        }
        # the longest run of buffers, and the hop after it
        set best_start -1
        set best_length 0
        set start -1
        for {set index 0} {$index < [llength $hops]} {incr index} {
            set inst [$block findInst [lindex $hops $index 0]]
            if {$inst ne "NULL" && [string match BUF* [[$inst getMaster] getName]]} {
                if {$start < 0} {
                    set start $index
                }
                if {$index - $start + 1 > $best_length} {
                    set best_start $start
                    set best_length [expr {$index - $start + 1}]
                }
            } else {
                set start -1
            }
        }
        if {$best_length < 2 || $best_start + $best_length >= [llength $hops]} {
            utl::warn FLW 910 "[get_full_name $enable] misses setup but its path has no run of buffers to bypass."
            continue
        }
        set first [$block findInst [lindex $hops $best_start 0]]
        lassign [lindex $hops [expr {$best_start + $best_length}]] load_name load_pin
        set load [$block findInst $load_name]
        set load_iterm [$load findITerm $load_pin]
        set source_net [[$first findITerm Y] getNet]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] "gate_bypass_${::eco_round}_$count"]
        set net [odb::dbNet_create $block "gate_bypass_net_${::eco_round}_$count"]
        [$buffer findITerm A] connect $source_net
        $load_iterm disconnect
        $load_iterm connect $net
        [$buffer findITerm Y] connect $net
        lassign [$load getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        utl::info FLW 911 "[get_full_name $enable]: [expr {$best_length - 1}] buffers after [$first getName] bypassed into $load_name/$load_pin."
        incr count
    }
    global_connect
    return $count
}

# Keep-out detours
#
# The TSV keep-out blocks every metal layer, so the routed wire of a net whose
# loads lie on opposite sides of it (north and south within its span, or west
# and east) goes round it. repair_design sizes and buffers a net by a Steiner
# tree that runs straight through the keep-out, so such a net comes out of
# routing slower than repair_design judged it. In run closure-1 the worst of
# the 17 pins left over the slew limit, place8683/A (0.486 ns at SS), is a
# load north of the keep-out on a net driven by a BUFx2 at its south-west
# whose other loads lie south of it; the second worst net has its driver on
# the north edge and every load south of it. For each net with a slew
# violation in this round's extraction whose pins lie on opposite sides, the
# loads on the side away from the driver go to a new buffer placed just
# outside the keep-out's corner on the shorter way round. Each net is then
# one that no straight Steiner tree crosses, and repair_design sizes and
# buffers it from a length that its routing will have.
set eco_keepout ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {$eco_keepout eq "" || [$box getDX] * [$box getDY] > [$eco_keepout getDX] * [$eco_keepout getDY]} {
        set eco_keepout $box
    }
}

# Side of the keep-out that a point faces (N, S, W, E), or "" for a point
# that faces none (beside a corner)
proc eco_side {x y} {
    set box $::eco_keepout
    if {$x > [$box xMin] && $x < [$box xMax]} {
        if {$y >= [$box yMax]} {
            return N
        }
        if {$y <= [$box yMin]} {
            return S
        }
    }
    if {$y > [$box yMin] && $y < [$box yMax]} {
        if {$x <= [$box xMin]} {
            return W
        }
        if {$x >= [$box xMax]} {
            return E
        }
    }
    return ""
}

# Sides that a load faces: its side, or for a point beside a corner the two
# sides that meet there. In run release-7 the second round never took apart
# the nets that fed the first round's corner buffers, since a buffer beside
# a corner faced no side.
proc eco_faces {x y} {
    set side [eco_side $x $y]
    if {$side ne ""} {
        return [list $side]
    }
    set box $::eco_keepout
    set faces {}
    if {$y <= [$box yMin]} {
        lappend faces S
    } elseif {$y >= [$box yMax]} {
        lappend faces N
    }
    if {$x <= [$box xMin]} {
        lappend faces W
    } elseif {$x >= [$box xMax]} {
        lappend faces E
    }
    if {[llength $faces] != 2} {
        return {}
    }
    return $faces
}

proc eco_pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# Slew violators of the extraction that this session read, by pin name
proc eco_slew_violators {} {
    set file $::env(REPORTS_DIR)/5_4_eco_${::eco_round}_slew.rpt
    report_check_types -max_slew -violators > $file
    set pins {}
    set in [open $file]
    foreach line [split [read $in] "\n"] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $in
    if {[llength $pins] != [sta::max_slew_violation_count]} {
        eco_fail "[llength $pins] slew violators read from $file, [sta::max_slew_violation_count] counted"
    }
    return $pins
}

# dbNet of each slew violator, once
proc eco_violator_nets {} {
    set nets [dict create]
    foreach pin_name [eco_slew_violators] {
        if {[string first / $pin_name] >= 0} {
            set object [get_pins -quiet $pin_name]
        } else {
            set object [get_ports -quiet $pin_name]
        }
        set sta_net [get_nets -quiet -of_objects $object]
        if {[llength $object] != 1 || [llength $sta_net] != 1} {
            eco_fail "no net for slew violator $pin_name"
        }
        dict set nets [sta::sta_to_db_net $sta_net] 1
    }
    return [dict keys $nets]
}

# dbNet of each signal net that this round made or whose pins it changed
proc eco_changed_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        if {![dict exists $::before_nets $name] || [dict get $::before_nets $name] ne [net_pins $net]} {
            lappend nets $net
        }
    }
    return $nets
}

set eco_split_count 0
set eco_move_count 0
# Nets that the split made or took apart keep the extraction of the net
# before the split, or have none, so the repairs below would judge them
# wrongly. They are dont_touch until the repairs are done, and the next
# round judges them from their own extraction.
set eco_held [dict create]
proc eco_hold {flag} {
    set block [ord::get_db_block]
    foreach name [dict keys $::eco_held] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            eco_fail "split net $name is gone"
        }
        $net setDoNotTouch $flag
    }
}
proc eco_keepout_split {nets label {mode split}} {
    set block [ord::get_db_block]
    if {$::eco_keepout eq ""} {
        eco_fail "no keep-out blockage in the database"
    }
    set box $::eco_keepout
    set clearance [ord::microns_to_dbu 1.0]
    set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
    set opposite {N S S N W E E W}
    set corners [dict create \
        N [list [list [$box xMin] [$box yMax] -1 1] [list [$box xMax] [$box yMax] 1 1]] \
        S [list [list [$box xMin] [$box yMin] -1 -1] [list [$box xMax] [$box yMin] 1 -1]] \
        W [list [list [$box xMin] [$box yMin] -1 -1] [list [$box xMin] [$box yMax] -1 1]] \
        E [list [list [$box xMax] [$box yMin] 1 -1] [list [$box xMax] [$box yMax] 1 1]]]
    set count 0
    set moved 0
    foreach net $nets {
        set name [$net getName]
        if {[$net getSigType] in {CLOCK POWER GROUND} || [$net isSpecial] || [dict exists $::eco_held $name]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [eco_pin_xy $driver] dx dy
        # loads by the side that they face
        set sides [dict create]
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver || [$iterm isOutputSignal]} {
                continue
            }
            lassign [eco_pin_xy $iterm] lx ly
            foreach side [eco_faces $lx $ly] {
                dict lappend sides $side [list $iterm $lx $ly]
            }
        }
        set driver_side [eco_side $dx $dy]
        foreach {a b} {N S W E} {
            if {$driver_side eq $a || $driver_side eq $b} {
                set far [dict get $opposite $driver_side]
                if {![dict exists $sides $far]} {
                    continue
                }
            } elseif {[dict exists $sides $a] && [dict exists $sides $b]} {
                # a driver beside a corner: the side farther from it
                set distance [dict create]
                foreach side [list $a $b] {
                    set total 0
                    foreach load [dict get $sides $side] {
                        lassign $load iterm lx ly
                        incr total [expr {abs($lx - $dx) + abs($ly - $dy)}]
                    }
                    dict set distance $side [expr {$total / [llength [dict get $sides $side]]}]
                }
                set far [expr {[dict get $distance $a] >= [dict get $distance $b] ? $a : $b}]
            } else {
                continue
            }
            set loads [dict get $sides $far]
            set sum_x 0
            set sum_y 0
            foreach load $loads {
                lassign $load iterm lx ly
                incr sum_x $lx
                incr sum_y $ly
            }
            set gx [expr {$sum_x / [llength $loads]}]
            set gy [expr {$sum_y / [llength $loads]}]

            # A buffer of this round between two points on the far side
            # moves to its loads. Split instead, its path would go round the
            # keep-out twice (runs closure-3 and release-2).
            set driver_inst [$driver getInst]
            if {$mode eq "move" && [eco_movable $driver_inst $net $far]} {
                $driver_inst setLocation $gx $gy
                $driver_inst setPlacementStatus PLACED
                utl::info FLW 919 [format "%s: %s, fed and loaded on the keep-out's %s side, moves to its %d loads at (%.1f, %.1f) um." \
                    $name [$driver_inst getName] $far [llength $loads] [ord::dbu_to_microns $gx] [ord::dbu_to_microns $gy]]
                incr count
                incr moved
                incr ::eco_move_count
                break
            }
            if {$mode eq "move"} {
                break
            }
            # the corner on the shorter way from the driver to the loads
            set best ""
            foreach corner [dict get $corners $far] {
                lassign $corner cx cy
                set cost [expr {abs($dx - $cx) + abs($dy - $cy) + abs($gx - $cx) + abs($gy - $cy)}]
                if {$best eq "" || $cost < $best_cost} {
                    set best $corner
                    set best_cost $cost
                }
            }
            lassign $best cx cy sx sy
            set bx [expr {$cx + $sx * $clearance}]
            set by [expr {$cy + $sy * $clearance}]
            set source_net $net
            set buffer [odb::dbInst_create $block $master "keepout_buf_${::eco_round}_$::eco_split_count"]
            set far_net [odb::dbNet_create $block "keepout_net_${::eco_round}_$::eco_split_count"]
            foreach load $loads {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $far_net
            }
            [$buffer findITerm A] connect $source_net
            [$buffer findITerm Y] connect $far_net
            $buffer setLocation $bx $by
            $buffer setPlacementStatus PLACED
            foreach held [list $net $source_net $far_net] {
                dict set ::eco_held [$held getName] 1
            }
            utl::info FLW 917 [format "%s: %d loads on the keep-out's %s side, away from the driver, go to a buffer at (%.1f, %.1f) um." \
                $name [llength $loads] $far [ord::dbu_to_microns $bx] [ord::dbu_to_microns $by]]
            incr count
            incr ::eco_split_count
            break
        }
    }
    global_connect
    utl::info FLW 918 "$count of [llength $nets] $label taken apart at the keep-out, $moved of them by moving the driver."
    return $count
}

# A buffer or inverter that this round made, whose loads all face the far
# side and whose own driver lies on that side or beside one of its corners.
# There it sends the path out to the near side and back.
proc eco_beyond {x y side} {
    set box $::eco_keepout
    switch $side {
        N {expr {$y >= [$box yMax]}}
        S {expr {$y <= [$box yMin]}}
        W {expr {$x <= [$box xMin]}}
        E {expr {$x >= [$box xMax]}}
    }
}

proc eco_movable {inst net far} {
    if {[dict exists $::before_insts [$inst getName]]} {
        return 0
    }
    if {![string match BUF* [[$inst getMaster] getName]] && ![string match INV* [[$inst getMaster] getName]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst || [$iterm isOutputSignal]} {
            continue
        }
        lassign [eco_pin_xy $iterm] lx ly
        if {[eco_side $lx $ly] ne $far} {
            return 0
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set source [[$iterm getNet] getFirstOutput]
            if {$source eq "NULL"} {
                return 0
            }
            return [eco_beyond {*}[eco_pin_xy $source] $far]
        }
    }
    return 0
}

# Long routed nets
#
# A net that the router took far round the keep-out is much longer than its
# Steiner estimate, so repair_design judges it too short to need a buffer. In
# run release-7 five nets of 73 to 83 um between driver and load were routed
# in 223 to 260 um and came out at up to 0.539 ns of slew at SS, and the strips
# between the keep-out and the feature-row SRAMs are full enough that the
# router takes such detours again. For each slew violator whose routed path
# from the driver to its farthest load is longer than eco_route_length, buffers
# go at even steps along that routed path, and each load goes to the last
# buffer that its own routed path passes. Routed again, each piece takes the
# same corridor and is a fraction of the length.
set eco_route_length 120.0
set eco_route_step 100.0

# Routed wire of a net as a graph: node "x,y" -> {neighbour length ...}. Wire
# points at the same place on different layers are one node, as a via joins
# them.
proc eco_wire_graph {net} {
    set graph [dict create]
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set last ""
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
            set node "$x,$y"
            if {![dict exists $graph $node]} {
                dict set graph $node {}
            }
            if {$last ne "" && $last ne $node} {
                lassign [split $last ,] lx ly
                set length [expr {abs($x - $lx) + abs($y - $ly)}]
                dict lappend graph $node $last $length
                dict lappend graph $last $node $length
            }
            set last $node
        } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set last ""
        }
    }
    # A branch may start part way along a segment: such a segment is cut at
    # the branch's first point. Cutting only shortens segments, so one pass
    # over the points finds every cut.
    foreach node [dict keys $graph] {
        lassign [split $node ,] x y
        set inside {}
        dict for {from links} $graph {
            lassign [split $from ,] fx fy
            foreach {to length} $links {
                if {$from > $to} {
                    continue
                }
                lassign [split $to ,] tx ty
                if {($fx == $tx && $x == $fx && $y > min($fy, $ty) && $y < max($fy, $ty))
                    || ($fy == $ty && $y == $fy && $x > min($fx, $tx) && $x < max($fx, $tx))} {
                    lappend inside [list $from $to]
                }
            }
        }
        foreach segment $inside {
            lassign $segment from to
            eco_unlink graph $from $to
            eco_link graph $from $node
            eco_link graph $node $to
        }
    }
    return $graph
}

proc eco_link {graph_name a b} {
    upvar $graph_name graph
    lassign [split $a ,] ax ay
    lassign [split $b ,] bx by
    set length [expr {abs($ax - $bx) + abs($ay - $by)}]
    dict lappend graph $a $b $length
    dict lappend graph $b $a $length
}

proc eco_unlink {graph_name a b} {
    upvar $graph_name graph
    foreach {from to} [list $a $b $b $a] {
        set kept {}
        foreach {next length} [dict get $graph $from] {
            if {$next ne $to} {
                lappend kept $next $length
            }
        }
        dict set graph $from $kept
    }
}

proc eco_nearest_node {graph x y} {
    set best ""
    foreach node [dict keys $graph] {
        lassign [split $node ,] nx ny
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $node
            set best_distance $distance
        }
    }
    return $best
}

# Shortest routed distance from a node to every node, and each node's parent
proc eco_wire_paths {graph source} {
    set distance [dict create $source 0]
    set parent [dict create $source ""]
    set open [list [list 0 $source]]
    set done [dict create]
    while {[llength $open]} {
        set open [lsort -integer -index 0 $open]
        lassign [lindex $open 0] length node
        set open [lrange $open 1 end]
        if {[dict exists $done $node]} {
            continue
        }
        dict set done $node 1
        foreach {next step} [dict get $graph $node] {
            set candidate [expr {$length + $step}]
            if {![dict exists $distance $next] || $candidate < [dict get $distance $next]} {
                dict set distance $next $candidate
                dict set parent $next $node
                lappend open [list $candidate $next]
            }
        }
    }
    return [list $distance $parent]
}

proc eco_route_split {nets} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
    set limit [ord::microns_to_dbu $::eco_route_length]
    set step [ord::microns_to_dbu $::eco_route_step]
    set count 0
    foreach net $nets {
        set name [$net getName]
        if {[$net getSigType] in {CLOCK POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set graph [eco_wire_graph $net]
        if {[dict size $graph] < 2} {
            continue
        }
        lassign [eco_pin_xy $driver] dx dy
        lassign [eco_wire_paths $graph [eco_nearest_node $graph $dx $dy]] distance parent
        # each load's node and routed distance, and the farthest load
        set loads {}
        set far_node ""
        set far_length 0
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver || [$iterm isOutputSignal]} {
                continue
            }
            lassign [eco_pin_xy $iterm] lx ly
            set node [eco_nearest_node $graph $lx $ly]
            if {![dict exists $distance $node]} {
                utl::warn FLW 926 "$name: the routed wire, as read, does not join [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to the driver; the net is left to the other repairs."
                set loads {}
                break
            }
            lappend loads [list $iterm $node]
            if {[dict get $distance $node] > $far_length} {
                set far_node $node
                set far_length [dict get $distance $node]
            }
        }
        if {![llength $loads] || $far_length <= $limit} {
            continue
        }
        # buffer points at even steps along the farthest load's path: the
        # node at or just past each step, its place taken on the wire
        set pieces [expr {int(ceil(double($far_length) / $step))}]
        set path {}
        for {set node $far_node} {$node ne ""} {set node [dict get $parent $node]} {
            set path [linsert $path 0 $node]
        }
        set stops {}
        set index 0
        for {set piece 1} {$piece < $pieces} {incr piece} {
            set target [expr {$far_length * $piece / $pieces}]
            while {[dict get $distance [lindex $path $index]] < $target} {
                incr index
            }
            set node [lindex $path $index]
            lassign [split [lindex $path [expr {$index - 1}]] ,] px py
            lassign [split $node ,] nx ny
            set back [expr {[dict get $distance $node] - $target}]
            set span [expr {abs($nx - $px) + abs($ny - $py)}]
            set fraction [expr {$span > 0 ? double($back) / $span : 0.0}]
            lappend stops [list $node [expr {round($nx + ($px - $nx) * $fraction)}] [expr {round($ny + ($py - $ny) * $fraction)}]]
        }
        # a chain of buffers at the stops
        set source $net
        set stop_nets [dict create]
        set placed {}
        foreach stop $stops {
            lassign $stop node bx by
            set buffer [odb::dbInst_create $block $master "route_buf_${::eco_round}_$::eco_split_count"]
            set stop_net [odb::dbNet_create $block "route_net_${::eco_round}_$::eco_split_count"]
            [$buffer findITerm A] connect $source
            [$buffer findITerm Y] connect $stop_net
            $buffer setLocation $bx $by
            $buffer setPlacementStatus PLACED
            dict set stop_nets $node $stop_net
            dict set ::eco_held [$stop_net getName] 1
            lappend placed [format "(%.1f, %.1f)" [ord::dbu_to_microns $bx] [ord::dbu_to_microns $by]]
            set source $stop_net
            incr ::eco_split_count
        }
        # each load to the last stop on its own routed path
        set moved 0
        foreach load $loads {
            lassign $load iterm node
            set target ""
            for {set up $node} {$up ne ""} {set up [dict get $parent $up]} {
                if {[dict exists $stop_nets $up]} {
                    set target [dict get $stop_nets $up]
                    break
                }
            }
            if {$target ne ""} {
                $iterm disconnect
                $iterm connect $target
                incr moved
            }
        }
        dict set ::eco_held $name 1
        utl::info FLW 924 [format "%s: routed %.1f um to its farthest load; %d buffers along the route at %s take %d of %d loads." \
            $name [ord::dbu_to_microns $far_length] [llength $stops] [join $placed ", "] $moved [llength $loads]]
        incr count
    }
    global_connect
    utl::info FLW 925 "$count of [llength $nets] nets with slew violations buffered along their routes."
    return $count
}

# Legalize with the unchanged cells locked
proc eco_legalize {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::before_insts $name] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        if {[lindex [dict get $::before_insts $name] 0] ne [[$inst getMaster] getName]} {
            continue
        }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
# Hold margin: on route-3's routed database this session's extraction read
# the same worst setup and hold slack as sign-off's, to 0.1 ps, so the
# margin is 5 ps rather than the 15 ps that the earlier stages keep against
# estimated parasitics. Every hold buffer adds area to a frozen outline.
set eco_hold_margin 5
eco_gate_bypass
set eco_violators [eco_violator_nets]
eco_route_split $eco_violators
eco_keepout_split $eco_violators "nets with slew violations"
eco_hold 1

# Slew margin: in run route-4 the ECO repaired slew to the limit, and seven
# pins came out of its routing up to 0.381 ns at SS (at most 0.32). Each of
# their nets joins cells on opposite sides of the keep-out, so the routed wire
# goes round it and is longer than the estimate for a new buffer's net. The
# margin alone (run closure-1) left 17 pins, the nets of which the keep-out
# split above now takes apart first.
repair_design -slew_margin 20 -cap_margin 10 -verbose

# Keep-out detours that the repair makes
#
# repair_design buffers a long net at points of its Steiner tree, and a point
# in the keep-out is legalized to the nearest edge. In run release-1's
# round, the split above took 25 nets apart, but the repair then put
# wire11146 in the keep-out, legalized to its north edge, driving five loads
# south of it, and they came out of routing at 0.392 ns at SS. That net did
# not exist when the split ran. So the new and resized cells are legalized,
# each net that this round made or changed is split in the same way where
# its loads face the keep-out's far side from its driver, and repair_design
# runs again on what the split leaves.
eco_legalize
set eco_changed [eco_changed_nets]
set eco_taken [eco_keepout_split $eco_changed "nets made or changed by this round" move]
incr eco_taken [eco_keepout_split $eco_changed "nets made or changed by this round"]
eco_hold 1
if {$eco_taken > 0} {
    repair_design -slew_margin 20 -cap_margin 10 -verbose
}
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin $eco_hold_margin -verbose
eco_hold 0
utl::info FLW 923 "[dict size $eco_held] nets of the keep-out split were held from the repairs."

eco_legalize
check_placement -verbose

# Destroy the wires of every net whose pins changed, or whose cells are new,
# resized or moved
set changed_insts [dict create]
set new_count 0
set resized_count 0
set moved_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_insts $name]} {
        dict set changed_insts $name 1
        incr new_count
        continue
    }
    lassign [dict get $before_insts $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
        dict set changed_insts $name 1
        incr resized_count
    } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        dict set changed_insts $name 1
        incr moved_count
    }
}
# fill cells come out and go back in; they are not counted
set removed_count 0
dict for {name entry} $before_insts {
    if {[$block findInst $name] eq "NULL" && [lindex $entry 0] ni $::env(FILL_CELLS)} {
        incr removed_count
    }
}
# Wires that reach a pin on a gcell line
#
# In every clean build, the first attempt of round 1 stopped in the router's
# third pass with DRT-1231 on g_lane[2].u_lane.acc[96]$_SDFFE_PN0P_/SI, a
# pin that no cell of the round is near. The route stage left that net's M2
# wire ending at x = 80.940 um, a gcell line, on the pin's M2 shape (80.819
# to 80.942 um), with its preferred access point west of the line. A worker
# takes in every pin that a wire end inside its box touches, and a third-pass
# worker whose box starts on that line then finds none of the pin's access
# points inside it. Every net whose wire meets one of its pins on a gcell line that
# cuts the pin's shape is therefore routed again from the access points.
proc eco_line_index {lines value} {
    set low 0
    set high [expr {[llength $lines] - 1}]
    while {$low < $high} {
        set middle [expr {($low + $high + 1) / 2}]
        if {[lindex $lines $middle] <= $value} {
            set low $middle
        } else {
            set high [expr {$middle - 1}]
        }
    }
    return $low
}

proc eco_cuts {lines low high} {
    set line [lindex $lines [expr {[eco_line_index $lines $low] + 1}]]
    expr {$line ne "" && $line < $high}
}

proc eco_on_cut {lines value low high} {
    expr {[lindex $lines [eco_line_index $lines $value]] == $value && $value > $low && $value < $high}
}

proc eco_gcell_line_nets {} {
    set grid [[ord::get_db_block] getGCellGrid]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set nets {}
    set decoder [odb::dbWireDecoder]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        set shapes {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            if {![eco_cuts $grid_x [$box xMin] [$box xMax]] && ![eco_cuts $grid_y [$box yMin] [$box yMax]]} {
                continue
            }
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer rect
                lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
        if {![llength $shapes]} {
            continue
        }
        $decoder begin [$net getWire]
        set found 0
        while {!$found} {
            set opcode [$decoder next]
            if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
                break
            }
            if {$opcode ni [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
                continue
            }
            lassign [$decoder getPoint] x y
            set layer [[$decoder getLayer] getName]
            foreach shape $shapes {
                lassign $shape shape_layer x0 y0 x1 y1
                if {$shape_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1
                    && ([eco_on_cut $grid_x $x $x0 $x1] || [eco_on_cut $grid_y $y $y0 $y1])} {
                    set found 1
                    break
                }
            }
        }
        if {$found} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

# Pins that an earlier attempt of this round could not reach (DRT-1231).
# Their nets are routed again too: left with their wires, nets next to the
# new cells can lose every access point in the router's later passes.
set retry_nets {}
set retry_file $::env(RESULTS_DIR)/5_4_eco_${eco_round}_pins.txt
if {[file exists $retry_file]} {
    set retry_in [open $retry_file]
    foreach pin_name [split [string trim [read $retry_in]] "\n"] {
        set slash [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            eco_fail "no instance for pin $pin_name in $retry_file"
        }
        set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict set retry_nets [[$iterm getNet] getName] 1
        }
    }
    close $retry_in
    utl::warn FLW 916 "Routing again [dict size $retry_nets] nets of pins without access in an earlier attempt of this round."
}
set line_nets [dict create]
foreach name [eco_gcell_line_nets] {
    dict set line_nets $name 1
}
utl::info FLW 920 "Routing again [dict size $line_nets] nets whose wire meets a pin on a gcell line that cuts the pin."

set rerouted 0
set clock_nets_rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set dirty [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]
        || [dict exists $retry_nets $name] || [dict exists $line_nets $name]}]
    if {!$dirty} {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
                set dirty 1
                break
            }
        }
    }
    if {$dirty && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
        if {[$net getSigType] eq "CLOCK"} {
            lappend clock_nets_rerouted $name
        }
    }
}
if {[llength $clock_nets_rerouted]} {
    utl::warn FLW 915 "Clock nets with changed pins, routed again: [join $clock_nets_rerouted { }]"
}
puts "ECO cells: $new_count new, $resized_count resized, $moved_count moved, $removed_count removed; $rerouted nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
if {![design_is_routed]} {
    eco_fail "nets are left unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/$eco_output
eco_extract $eco_output 5_4_eco_${eco_round}_after
lappend report_lines {*}[eco_report "round $eco_round after"]
set attempt_note "first attempt"
if {[dict size $retry_nets]} {
    set attempt_note "WARNING: an earlier attempt of this round stopped on DRT-1231 ([dict size $retry_nets] nets of its pins routed again)"
}
eco_write_report [list "ECO round $eco_round on $eco_input: $new_count cells new, $resized_count resized, $moved_count moved, $removed_count removed; $rerouted nets routed again, [llength $clock_nets_rerouted] of them clock nets, [dict size $line_nets] for a wire on a gcell line at a pin; $::eco_move_count repair buffers moved to their loads' side of the keep-out; $attempt_note" {*}$report_lines]
if {[eco_clean]} {
    puts "ECO CLEAN"
}
puts "ECO DONE"

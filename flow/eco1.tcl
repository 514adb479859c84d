# ECO 1: a BIST run clears STATUS.LOADED
#
# The script edits release 1.0.1's final database to follow the patched RTL
# (eco/rtl.patch) and routes only what changed. In terms of the netlist:
#
#   run      = start_q & mbist_mode            (u_mbist, registered on the BIST clock)
#   D        = D & ~run                        for loaded, loading and write_last
#   fetch    = loaded | frame_active           seen by the fetch arbiter only
#
# The flops have QN only, so the edit is made on the inverted nets. Loads of
# loaded's QN are sorted by the registers that they reach. Gates that feed
# only u_wfetch registers move to the fetch version, and a gate that feeds
# both is copied, the copy taking the fetch side. The other gates and the scan
# pins keep the plain QN.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco1_start.odb 6_eco1_start.sdc
source $::env(FASTROUTE_TCL)

proc eco_fail {message} {
    puts "ECO1 FAIL: $message"
    exit 1
}

set block [ord::get_db_block]
set db [ord::get_db]

# Snapshot for the report and for the nets to route again
set before_insts [dict create]
foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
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
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set before_nets [$net getName] [net_pins $net]
    }
}

global_route -start_incremental

# Objects by query
proc find_one {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        eco_fail "[llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        eco_fail "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

set loaded_flop [find_one {u_wload.loaded$*}]
set loading_flop [find_one {u_wload.loading$*}]
set write_last_flop [find_one {u_wload.write_last$*}]
set start_flop [find_one {u_mbist.start_q$*}]
set frame_flop [find_one {u_seq.frame_active$*}]
set loaded_qn [pin_net $loaded_flop QN]
set start_qn [pin_net $start_flop QN]
set frame_qn [pin_net $frame_flop QN]

# mbist_mode: the net of its buffer tree with a load nearest the loaded flag,
# where the run is used
proc buffer_tree_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend nets {*}[buffer_tree_nets [pin_net $inst Y]]
        }
    }
    return $nets
}
lassign [$loaded_flop getLocation] loaded_x loaded_y
set mode_net ""
foreach net [buffer_tree_nets [[$block findBTerm mbist_mode] getNet]] {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $loaded_x) + abs($y - $loaded_y)}]
        if {$mode_net eq "" || $distance < $mode_distance} {
            set mode_net $net
            set mode_distance $distance
        }
    }
}
if {$mode_net eq ""} {
    eco_fail "mbist_mode reaches no cell"
}
puts "ECO1 mbist_mode taken from [$mode_net getName], [ord::dbu_to_microns $mode_distance] um from the loaded flag"

# Registers and cells that a net reaches
proc is_register {master} {
    expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} [$master getName]]}
}
proc register_kind {inst pin} {
    if {$pin in {SI SE CLK}} {
        return S
    }
    if {[string match {u_wfetch.*} [$inst getName]]} {
        return W
    }
    return O
}
set cone_kinds [dict create]
set cone_order {}
proc reach {net} {
    set kinds {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_register $master]} {
            lappend kinds [register_kind $inst [[$iterm getMTerm] getName]]
        } else {
            lappend kinds {*}[gate_kinds $inst]
        }
    }
    if {[llength [$net getBTerms]]} {
        lappend kinds O
    }
    return [lsort -unique $kinds]
}
proc gate_kinds {inst} {
    set name [$inst getName]
    if {[dict exists $::cone_kinds $name]} {
        return [dict get $::cone_kinds $name]
    }
    dict set ::cone_kinds $name {}
    set kinds {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend kinds {*}[reach [$iterm getNet]]
        }
    }
    set kinds [lsort -unique $kinds]
    dict set ::cone_kinds $name $kinds
    # reverse post-order is topological
    set ::cone_order [linsert $::cone_order 0 $inst]
    return $kinds
}
set root_kinds [reach $loaded_qn]
puts "ECO1 loaded reaches [join $root_kinds {, }]; [dict size $cone_kinds] gates in its cone"

# New cells and nets
set new_cells {}
proc new_cell {master name inputs output} {
    set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$cell eq "NULL"} {
        eco_fail "cannot make $name of $master"
    }
    foreach {pin net} $inputs {
        [$cell findITerm $pin] connect $net
    }
    if {$output eq ""} {
        set output [odb::dbNet_create $::block "${name}_y"]
    }
    [$cell findITerm Y] connect $output
    lappend ::new_cells $cell
    return $output
}

# ~run, and ~fetch from the inverted flags
set start_net [new_cell INVx1_ASAP7_75t_R eco1_start [list A $start_qn] ""]
set run_n [new_cell NAND2x1_ASAP7_75t_R eco1_run_n [list A $start_net B $mode_net] ""]
set fetch_qn [new_cell AND2x2_ASAP7_75t_R eco1_fetch_n [list A $loaded_qn B $frame_qn] ""]

# Version of each cone net on each side. The root's fetch version is the new
# net, and a gate's output is its own version on the side that it stays on.
set version [dict create]
dict set version [$loaded_qn getName] O $loaded_qn
dict set version [$loaded_qn getName] W $fetch_qn
proc net_version {net side} {
    set name [$net getName]
    if {[dict exists $::version $name $side]} {
        return [dict get $::version $name $side]
    }
    return $net
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    eco_fail "[$inst getName] has no output"
}

proc move_pin {iterm net} {
    if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
        incr ::moved_pins
    }
}

set cone_nets [list $loaded_qn]
set copies 0
set moved_pins 0
foreach inst $cone_order {
    set kinds [dict get $cone_kinds [$inst getName]]
    if {"S" in $kinds && [llength $kinds] > 1} {
        eco_fail "[$inst getName] feeds scan pins and logic"
    }
    if {$kinds eq "S" || $kinds eq ""} {
        continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm [$iterm getNet]
        }
    }
    set out [output_net $inst]
    lappend cone_nets $out
    if {$kinds eq "O W"} {
        # a copy takes the fetch side
        set copy_inputs {}
        foreach {iterm net} $inputs {
            lappend copy_inputs [[$iterm getMTerm] getName] [net_version $net W]
        }
        set copy_out [new_cell [[$inst getMaster] getName] "eco1_fetch_[incr copies]" $copy_inputs ""]
        dict set version [$out getName] W $copy_out
        set side O
    } else {
        set side $kinds
    }
    foreach {iterm net} $inputs {
        move_pin $iterm [net_version $net $side]
    }
}

# Register pins on cone nets
foreach net $cone_nets {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![is_register [$inst getMaster]]} {
            continue
        }
        set kind [register_kind $inst [[$iterm getMTerm] getName]]
        if {$kind ne "S"} {
            move_pin $iterm [net_version $net $kind]
        }
    }
}
foreach iterm [$loaded_qn getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [lsearch -exact $new_cells $inst] < 0
            && ![is_register [$inst getMaster]] && [dict get $cone_kinds [$inst getName]] eq "W"} {
        eco_fail "[$inst getName] feeds the fetch arbiter from the plain loaded flag"
    }
}
puts "ECO1 cone: [llength $cone_nets] nets, $copies gates copied for the fetch side, $moved_pins pins moved"

# The run clears loaded, loading and write_last.
foreach flop [list $loaded_flop $loading_flop $write_last_flop] {
    set d [$flop findITerm D]
    set old [$d getNet]
    set name "eco1_clear_[lindex [split [$flop getName] {.$}] 1]"
    set cleared [new_cell AND2x2_ASAP7_75t_R $name [list A $old B $run_n] ""]
    $d disconnect
    $d connect $cleared
}
global_connect

# Placement
#
# Each new cell goes to the mean place of the cells that it drives, so the
# cells nearest the registers go first. Fill cells nearest that place are
# taken out until their area is three times the cell's, and the detailed
# placer puts the cell into the gap with every other cell locked. The rest of
# the gap is filled again.
proc load_mean {cell placed} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set inst [$load getInst]
            if {$inst eq $cell || ![$load isInputSignal]} {
                continue
            }
            if {[lsearch -exact $::new_cells $inst] >= 0 && [lsearch -exact $placed $inst] < 0} {
                return ""
            }
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} {
        eco_fail "[$cell getName] drives nothing"
    }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

set fill_masters $::env(FILL_CELLS)
set removed_fill {}
set placed {}
for {set pass 0} {$pass < [llength $new_cells] && [llength $placed] < [llength $new_cells]} {incr pass} {
    foreach cell $new_cells {
        if {[lsearch -exact $placed $cell] >= 0} {
            continue
        }
        set place [load_mean $cell $placed]
        if {$place eq ""} {
            continue
        }
        lassign $place x y
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        lappend placed $cell

        set need [expr {3 * [[$cell getMaster] getWidth] * [[$cell getMaster] getHeight]}]
        set fills {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ni $fill_masters} {
                continue
            }
            lassign [$inst getLocation] fx fy
            lappend fills [list [expr {abs($fx - $x) + 4 * abs($fy - $y)}] $inst]
        }
        set area 0
        foreach entry [lsort -integer -index 0 $fills] {
            set inst [lindex $entry 1]
            lappend removed_fill [$inst getName]
            incr area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
            odb::dbInst_destroy $inst
            if {$area >= $need} {
                break
            }
        }
    }
}
if {[llength $placed] < [llength $new_cells]} {
    eco_fail "[expr {[llength $new_cells] - [llength $placed]}] new cells have no place"
}

set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# Moved start cells would break the frozen placement.
set moved 0
dict for {name entry} $before_insts {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne [lindex $entry 1]} {
        incr moved
        puts "ECO1 moved: $name"
    }
}
if {$moved} {
    eco_fail "$moved start cells moved"
}

# Routing: every net whose pins changed, and the nets of pins that an earlier
# attempt could not reach (DRT-1231)
set retry_nets [dict create]
set retry_file $::env(RESULTS_DIR)/6_eco1_pins.txt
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
    utl::warn FLW 930 "Routing again [dict size $retry_nets] nets of pins without access in an earlier attempt."
}
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]
            || [dict exists $retry_nets $name]} {
        if {[$net getSigType] eq "CLOCK"} {
            eco_fail "clock net $name changed"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted $name
    }
}
puts "ECO1 cells: [llength $new_cells] new, [llength $removed_fill] fill cells taken out; [llength $rerouted] nets to route"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco1.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco1_drc.rpt -verbose 1
if {![design_is_routed]} {
    eco_fail "nets are left unrouted"
}

# Report
set report [open $::env(REPORTS_DIR)/6_eco1.rpt w]
puts $report "ECO 1 on release 1.0.1's final database: [llength $new_cells] cells new, 0 start cells moved, [llength $removed_fill] fill cells taken out, [llength $rerouted] nets routed again"
puts $report "loaded's cone: [llength $cone_nets] nets, $copies gates copied for the fetch side, $moved_pins pins moved"
foreach cell $new_cells {
    lassign [$cell getLocation] x y
    set pins {}
    foreach iterm [$cell getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
        }
    }
    puts $report [format "cell %-24s %-22s (%8.3f, %8.3f) %s" [$cell getName] [[$cell getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [join $pins " "]]
}
puts $report "fill taken out: [lsort $removed_fill]"
puts $report "nets routed again: [lsort $rerouted]"
close $report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/6_eco1_start.sdc $::env(RESULTS_DIR)/5_route.sdc
puts "ECO1 DONE"

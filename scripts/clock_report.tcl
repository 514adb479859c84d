# Clock insertion delay and skew, per corner, of a database with a clock tree

source $::env(SCRIPTS_DIR)/util.tcl

proc fail {message} {
    puts "CLOCK_REPORT FAIL: $message"
    exit 1
}

# CLOCK_DB is set on the command line of the flow's run target, which gives
# the flow's settings too:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/scan_shift/clock \
#       run RUN_SCRIPT=$PWD/scripts/clock_report.tcl CLOCK_DB=$PWD/build/flow/results/asap7/raiatea_npu/base/4_cts.odb
if {![info exists ::env(CLOCK_DB)] || ![file readable $::env(CLOCK_DB)]} {
    fail "no database (CLOCK_DB)"
}
set clocks {core_clk ring_clk}

# Each corner is timed in an openroad session of its own, because a pin's
# arrival property is the worst over all loaded corners. The session runs this
# script again with CLOCK_CORNER set and prints a row per clock and group of
# clock pins.
if {![info exists ::env(CLOCK_CORNER)]} {
    set openroad openroad
    if {[info exists ::env(OPENROAD_EXE)]} {
        set openroad $::env(OPENROAD_EXE)
    }
    set rows {}
    foreach corner $::env(CORNERS) {
        set ::env(CLOCK_CORNER) $corner
        if {[catch {exec $openroad -no_init -no_splash -threads 4 -exit [info script] 2>@1} output]} {
            puts [join [lrange [split $output "\n"] end-20 end] "\n"]
            fail "the $corner corner did not run"
        }
        foreach line [split $output "\n"] {
            if {[string match "CLOCK_ROW *" $line]} {
                lappend rows [lrange $line 1 end]
            } elseif {[string match "CLOCK_NOTE *" $line] || [string match "CLOCK_REPORT FAIL*" $line]} {
                puts $line
            }
        }
    }
    unset ::env(CLOCK_CORNER)
    if {[llength $rows] != 2 * [llength $clocks] * [llength $::env(CORNERS)]} {
        fail "expected a register and an SRAM row per clock and corner, got [llength $rows]"
    }

    set lines [list "Clock insertion delay and skew (ps) of $::env(CLOCK_DB)" \
        [format "%-6s %-9s %-10s %6s %8s %8s %8s %8s" corner clock "clock pins" count min mean max skew]]
    set extremes {}
    foreach row $rows {
        lassign $row corner clock sinks count minimum mean maximum skew earliest latest
        set sinks [string map {srams SRAMs} $sinks]
        if {$count == 0} {
            lappend lines [format "%-6s %-9s %-10s %6d %8s %8s %8s %8s" $corner $clock $sinks 0 - - - -]
        } else {
            lappend lines [format "%-6s %-9s %-10s %6d %8.1f %8.1f %8.1f %8.1f" \
                $corner $clock $sinks $count $minimum $mean $maximum $skew]
            lappend extremes "$corner $clock $sinks: earliest $earliest, latest $latest"
        }
    }
    lappend lines "" {*}$extremes
    puts [join $lines "\n"]
    if {[info exists ::env(REPORTS_DIR)] && [file isdirectory $::env(REPORTS_DIR)]} {
        set report [open $::env(REPORTS_DIR)/clock_insertion.rpt w]
        puts $report [join $lines "\n"]
        close $report
    }
    puts "CLOCK_REPORT DONE"
    exit 0
}

# One corner: its Liberty alone, read as the flow reads it
set timing_corner $::env(CLOCK_CORNER)
set ::env(CORNERS) $timing_corner
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires on M5, as the flow estimates them for its tree
set_wire_rc -clock -layer M5

# Late rising-edge arrivals on placement parasitics, without the SDC's
# derates, so the figures are the tree's own
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
unset_timing_derate
estimate_parasitics -placement

set to_ps [expr {[sta::unit_scale time] / 1e-12}]
set block [ord::get_db_block]

# SRAM clock pins, from the database, with their clocks
set sram_arrivals {}
set sram_names {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name ni {clk rclk wclk}} {
            continue
        }
        set pin [get_pins [$inst getName]/$pin_name]
        dict set sram_names [get_full_name $pin] 1
        set pin_clocks [get_property $pin clocks]
        if {[llength $pin_clocks] != 1} {
            fail "$timing_corner: SRAM clock pin [get_full_name $pin] is on [llength $pin_clocks] clocks, not one"
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            fail "$timing_corner: SRAM clock pin [get_full_name $pin] has no arrival"
        }
        dict lappend sram_arrivals [get_name [lindex $pin_clocks 0]] [list [expr {$arrival * $to_ps}] [get_full_name $pin]]
    }
}
if {![dict size $sram_names]} {
    fail "no SRAM clock pins in the database"
}

# Each value is an arrival and its pin.
proc report_row {corner clock group values} {
    set values [lsort -real -index 0 $values]
    set count [llength $values]
    if {$count == 0} {
        puts "CLOCK_ROW $corner $clock $group 0 - - - - - -"
        return
    }
    set total 0.0
    foreach value $values {
        set total [expr {$total + [lindex $value 0]}]
    }
    lassign [lindex $values 0] minimum earliest
    lassign [lindex $values end] maximum latest
    puts "CLOCK_ROW $corner $clock $group $count $minimum [expr {$total / $count}] $maximum [expr {$maximum - $minimum}] $earliest $latest"
}

foreach clock $clocks {
    if {![llength [get_clocks -quiet $clock]]} {
        fail "the SDC defines no clock $clock"
    }
    set port_loads [llength [[[$block findBTerm $clock] getNet] getITerms]]
    if {$port_loads > 50} {
        puts "CLOCK_NOTE $timing_corner $clock: the port drives $port_loads pins, so there seems to be no clock tree"
    }

    set registers {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[dict exists $sram_names [get_full_name $pin]]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            fail "$timing_corner: [get_full_name $pin] has no $clock arrival"
        }
        lappend registers [list [expr {$arrival * $to_ps}] [get_full_name $pin]]
    }
    if {![llength $registers]} {
        fail "$timing_corner: no registers on $clock"
    }
    report_row $timing_corner $clock registers $registers
    set srams {}
    if {[dict exists $sram_arrivals $clock]} {
        set srams [dict get $sram_arrivals $clock]
    }
    report_row $timing_corner $clock srams $srams
}

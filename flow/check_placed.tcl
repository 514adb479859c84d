# Constraint, macro and supply check of the globally placed database

source $::env(FLOW_DIR)/geometry.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PLACED_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set failures {}

# Names in the SDCs
# Every pattern of every object query must match something. The queries are
# wrapped while the SDCs are read, one pattern at a time.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command checked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set result [checked_COMMAND {*}$args]
        # A call whose last word is an option's value, as in -filter "...",
        # names no pattern.
        if {[llength $args] && [lsearch -exact $args -of_objects] < 0
            && [lindex $args end-1] ni {-filter}} {
            foreach pattern [lindex $args end] {
                if {![llength [checked_COMMAND {*}[lrange $args 0 end-1] -quiet $pattern]]} {
                    lappend ::unmatched "COMMAND $pattern"
                }
            }
        }
        return $result
    }]
}
# Each mode's case analysis is taken off again before the flow's SDC is read.
set held_ports {
    func {test_mode scan_enable mbist_mode}
    scan_shift {test_mode scan_enable mbist_mode core_rst_n ring_rst_n}
    mbist {test_mode scan_enable mbist_mode}
}
dict for {mode ports} $held_ports {
    source $::env(CONSTRAINTS_DIR)/raiatea_npu_$mode.sdc
    foreach port $ports {
        unset_case_analysis [get_ports $port]
    }
}
source $::env(FLOW_SDC_FILE)
foreach name [lsort -unique $unmatched] {
    lappend failures "SDC name matches nothing: $name"
}

# Endpoints and clocks under the flow's SDC, where every warning of
# check_setup fails
estimate_parasitics -placement
set timing_errors [sta::check_timing_cmd 1 1 1 1 1 1 1]
foreach error $timing_errors {
    set message [lindex $error 0]
    puts "check_setup: $message"
    foreach object [lrange $error 1 10] {
        puts "  $object"
    }
    lappend failures "timing: $message"
}

# Macros
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set keepout_dbu {}
foreach value [keepout_box] {
    lappend keepout_dbu [ord::microns_to_dbu $value]
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set master [$inst getMaster]
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend failures "macro $name is not placed"
        continue
    }
    if {[$box xMin] < [ord::microns_to_dbu $core_x0] || [$box yMin] < [ord::microns_to_dbu $core_y0] \
        || [$box xMax] > [ord::microns_to_dbu $core_x1] || [$box yMax] > [ord::microns_to_dbu $core_y1]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % [expr {[$block getDbUnitsPerMicron] / 1000}] || $y % [expr {[$block getDbUnitsPerMicron] / 1000}]} {
        lappend failures "macro $name is off the 1 nm manufacturing grid"
    }
    if {[string match *R90 $orientation] || $orientation eq "R270"} {
        if {![$master getSymmetryR90]} {
            lappend failures "macro $name is turned $orientation, which its LEF does not allow"
        }
    }
    lassign $keepout_dbu keepout_x0 keepout_y0 keepout_x1 keepout_y1
    if {[$box xMax] > $keepout_x0 && [$box xMin] < $keepout_x1 && [$box yMax] > $keepout_y0 && [$box yMin] < $keepout_y1} {
        lappend failures "macro $name overlaps the keep-out"
    }
    foreach other $macros {
        if {[string compare [$other getName] $name] <= 0} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] \
            && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
}

# Supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
        }
    }
}
# Cells are not yet legal after global placement, so the grid is checked
# without them.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -floorplanning -net $net} message]} {
        lappend failures "supply net $net: $message"
    }
}

# Slack for the run record: setup binds at the slow corner, hold at the fast one.
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -format end -group_path_count 5

if {[llength $failures]} {
    foreach failure $failures {
        puts "CHECK FAIL: $failure"
    }
    exit 1
}
puts "CHECK PASS: [llength $macros] macros, SDC names, endpoints and supplies"

# Cell count per RTL module, for the size record

# The flow's reading, generic synthesis and mapping, with the hierarchy kept,
# so that every module is mapped on its own

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_design_sources
hierarchy -check -top $::env(DESIGN_NAME)

synth -top $::env(DESIGN_NAME) {*}$::env(SYNTH_ARGS) \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
opt -purge
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
opt_clean -purge

# Buffers, tie cells, hold buffers and SRAMs are left out, as in sign-off's
# logic_cells. read_slang keeps one module per instance (npu_lane$raiatea_npu.g_lane[0].u_lane),
# so every module's own cells count once, under its RTL name.
set report $::env(REPORTS_DIR)/module_cells.json
tee -q -o $report stat -json

package require json
set file [open $report]
set stat [json::json2dict [read $file]]
close $file

set instances {}
set cells {}
set total 0
dict for {module data} [dict get $stat modules] {
    set name [lindex [split [string trimleft $module \\] $] 0]
    set count 0
    dict for {cell number} [dict get $data num_cells_by_type] {
        if {![dict exists $stat modules $cell] && ![regexp {^(BUF|TIE|HB|fake)} $cell] && ![string match {$*} $cell]} {
            incr count $number
        }
    }
    dict incr instances $name
    dict incr cells $name $count
    incr total $count
}

set lines [list [format "%-20s %9s %12s %12s" module instances "cells each" cells]]
foreach name [lsort [dict keys $cells]] {
    set copies [dict get $instances $name]
    lappend lines [format "%-20s %9d %12.0f %12d" $name $copies \
        [expr {double([dict get $cells $name]) / $copies}] [dict get $cells $name]]
}
lappend lines [format "%-20s %9s %12s %12d" "logic cells" "" "" $total]
set table [join $lines "\n"]
puts $table
set file [open $::env(REPORTS_DIR)/module_cells.txt w]
puts $file $table
close $file

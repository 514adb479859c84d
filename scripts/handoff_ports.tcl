# Port slacks of the block, or of its Liberty model in a wrapper, at one corner in one mode

foreach name {PORTS_LIBS PORTS_SDC PORTS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "PORTS FAIL: $name is not set"
        exit 1
    }
}

suppress_message STA 1212
foreach lib $::env(PORTS_LIBS) {
    read_liberty $lib
}

# The block from its database and parasitics, or the model in a wrapper that
# has the block's ports and nothing else
if {[info exists ::env(PORTS_DB)]} {
    read_db $::env(PORTS_DB)
    read_spef $::env(PORTS_SPEF)
} else {
    read_liberty -max $::env(PORTS_MODEL)
    read_liberty -min $::env(PORTS_MODEL_EARLY)
    read_lef $::env(PORTS_TECH_LEF)
    read_lef $::env(PORTS_ABSTRACT)
    read_verilog $::env(PORTS_WRAPPER)
    link_design raiatea_npu_wrapper
}
set ::clock_tree_built 1
source $::env(PORTS_SDC)

# The SDC's arrival queries fix each net's reduced parasitics, which its later
# commands do not reach, so the parasitics are read again as sign-off does.
if {[info exists ::env(PORTS_DB)]} {
    read_spef $::env(PORTS_SPEF)
} else {
    # The models' arcs carry the block's OCV already, as the integration notes
    # tell the die top.
    set_timing_derate -cell_delay -early 1.0 [get_cells u_npu]
    set_timing_derate -cell_delay -late 1.0 [get_cells u_npu]
}

set out [open $::env(PORTS_OUT) w]

# Reference arrivals
# The budgets count from the register nearest the mean clock arrival. The
# wrapper has no register, so its budgets count from the clock's edge.
foreach clock {core_clk ring_clk} {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        puts $out [join [list reference $clock none 0 0] \t]
        continue
    }
    set pin [lindex $words $at+1]
    puts $out [join [list reference $clock [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \t]
}

# Worst path of each port, setup and hold
proc far_end {path_end direction} {
    set pin [get_property $path_end [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
    set cells [get_cells -quiet -of_objects $pin]
    if {![llength $cells]} {
        return port
    }
    return [get_property $cells ref_name]
}

set ports 0
set untimed {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set row [list port $name $direction]
    foreach side {max min} {
        if {$direction eq "input"} {
            set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        } else {
            set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        }
        if {![llength $ends]} {
            lappend row none none none
            continue
        }
        set path_end [lindex $ends 0]
        set clock [get_property $path_end [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]]
        set clock_name [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
        lappend row $clock_name [format %.2f [get_property $path_end slack]] [far_end $path_end $direction]
    }
    puts $out [join $row \t]
    incr ports
    if {[lrange $row 3 end] eq {none none none none none none}} {
        lappend untimed $port
    }
}

# Ports without a timed path
# Each is held by case analysis, or reaches only registers whose clock pin
# case analysis holds at a constant, or neither. The search seeds unclocked
# registers for unconstrained paths only on a fresh pass, so the arrivals are
# dropped first.
set clock_pin_of {}
foreach pin [all_registers -clock_pins] {
    dict set clock_pin_of [get_full_name [$pin instance]] $pin
}

source [file join [file dirname [info script]] stopped_registers.tcl]

if {[llength $untimed]} {
    sta::arrivals_invalid
}
foreach port $untimed {
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
        puts $out [join [list untimed [get_full_name $port] constant -] \t]
        continue
    }
    set registers [stopped_registers $port [get_property $port direction]]
    if {[llength $registers]} {
        puts $out [join [list untimed [get_full_name $port] registers [join $registers ,]] \t]
    } else {
        puts $out [join [list untimed [get_full_name $port] none -] \t]
    }
}
close $out
puts "PORTS DONE: $ports ports"

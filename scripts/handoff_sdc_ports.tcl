# Port slacks of the block's netlist under one SDC at one corner

foreach name {SLACKS_LIBS SLACKS_NETLIST SLACKS_SPEF SLACKS_SDC SLACKS_CORNER SLACKS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "SLACKS FAIL: $name is not set"
        exit 1
    }
}

source [file join [file dirname [info script]] read_mode.tcl]
source [file join [file dirname [info script]] stopped_registers.tcl]

# Hand-off session (sta): nothing may be sourced from outside the hand-off
# folder. Sign-off session (openroad): the LEFs give the SRAMs as blocks,
# which the sign-off helper leaves out of the mean.
if {[info exists ::env(SLACKS_FOLDER)]} {
    set ::folder [file normalize $::env(SLACKS_FOLDER)]
    rename ::source ::folder_source
    proc ::source {args} {
        set file [file normalize [lindex $args end]]
        if {[file dirname $file] ne $::folder} {
            error "SLACKS refused: source $file, outside $::folder"
        }
        uplevel 1 [list ::folder_source {*}$args]
    }
}

suppress_msg 1212
foreach lib $::env(SLACKS_LIBS) {
    read_liberty $lib
}
if {[info exists ::env(SLACKS_LEFS)]} {
    foreach lef $::env(SLACKS_LEFS) {
        read_lef $lef
    }
}
read_verilog $::env(SLACKS_NETLIST)
link_design raiatea_npu
read_spef $::env(SLACKS_SPEF)

# Budgets and what takes them away, by port
# The SDC's own commands are wrapped to note the ports that they name, so
# that a port with a budget and no timed path can be told from one that
# has no budget in this mode. The timer reads each calling frame's command
# as a list to find the SDC line, so the wrappers' lines must be lists too.
proc port_names {objects} {
    set names {}
    foreach object $objects {
        if {![sta::is_object $object]} {
            foreach port [get_ports -quiet $object] {
                lappend names [get_full_name $port]
            }
        } elseif {[sta::object_type $object] eq "Port"} {
            lappend names [get_full_name $object]
        }
    }
    return $names
}

proc note_delay {command arguments} {
    set sides {}
    if {"-max" in $arguments} {
        lappend sides setup
    }
    if {"-min" in $arguments} {
        lappend sides hold
    }
    if {![llength $sides]} {
        set sides {setup hold}
    }
    foreach name [port_names [lindex $arguments end]] {
        foreach side $sides {
            dict set ::budget $name $side 1
        }
    }
}

proc note_exception {command arguments} {
    switch -- $command {
        set_max_delay {set sides setup}
        set_min_delay {set sides hold}
        default {
            set sides [expr {"-setup" in $arguments ? "setup" : "-hold" in $arguments ? "hold" : "setup hold"}]
        }
    }
    set label [string trim "$command [expr {$command eq "set_false_path" && [llength $sides] == 1 ? "-$sides" : ""}]"]
    for {set index 0} {$index < [llength $arguments] - 1} {incr index} {
        set option [lindex $arguments $index]
        if {$option in {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}} {
            foreach name [port_names [lindex $arguments [expr {$index + 1}]]] {
                foreach side $sides {
                    dict lappend ::removed [list $name $side] $label
                }
            }
        }
    }
}

proc note_case {command arguments} {
    foreach name [port_names [lindex $arguments end]] {
        dict set ::held $name 1
    }
}

set ::budget {}
set ::removed {}
set ::held {}
foreach {command note} {set_input_delay note_delay set_output_delay note_delay set_max_delay note_exception
                         set_min_delay note_exception set_false_path note_exception set_case_analysis note_case} {
    rename ::$command ::sdc_$command
    proc ::$command {args} [format {
        %s %s $args
        uplevel 1 [linsert $args 0 ::sdc_%s]
    } $note $command $command]
}

# The hand-off SDC takes its budget reference by corner.
set ::raiatea_npu_corner $::env(SLACKS_CORNER)
read_mode $::env(SLACKS_SDC) $::env(SLACKS_SPEF) SLACKS

set out [open $::env(SLACKS_OUT) w]

# The register that at_mean_arrival took in the sign-off session
if {[array exists ::clock_arrival::chosen]} {
    foreach key [array names ::clock_arrival::chosen] {
        lassign [split $key ,] clock pin
        set pin_object [get_pins $pin]
        puts $out [join [list reference $clock $pin [format %.3f [get_property $pin_object arrival_max_rise]] \
            [format %.3f [get_property $pin_object arrival_min_rise]]] \t]
    }
}

# Budget of each port: the sides that a delay gives it and no exception or
# case analysis takes away
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    set sides {}
    set reasons {}
    if {[dict exists $::held $name]} {
        lappend reasons "case analysis"
    } elseif {![dict exists $::budget $name]} {
        lappend reasons "no [get_property $port direction] delay"
    } else {
        foreach side {setup hold} {
            if {![dict exists $::budget $name $side]} {
                continue
            }
            if {[dict exists $::removed [list $name $side]]} {
                lappend reasons "$side: [join [lsort -unique [dict get $::removed [list $name $side]]] {, }]"
            } else {
                lappend sides $side
            }
        }
    }
    set sides [expr {[llength $sides] ? [join $sides ,] : "none"}]
    dict set ::budget_sides $name $sides
    set reasons [expr {[llength $reasons] ? [join $reasons "; "] : "-"}]
    puts $out [join [list budget $name $sides $reasons] \t]
}

# Registers that a port reaches only unclocked, each with its clock pin held
# at a constant by case analysis. Returns nothing when any path ends
# elsewhere, or when there are too many paths to tell.
set clock_pin_of {}
foreach pin [all_registers -clock_pins] {
    dict set clock_pin_of [get_full_name [$pin instance]] $pin
}


# Worst setup and hold slack of each port
set ports 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set direction [get_property $port direction]
    set row [list port [get_full_name $port] $direction]
    foreach side {max min} {
        if {$direction eq "input"} {
            set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        } else {
            set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        }
        if {![llength $ends]} {
            lappend row none none
            continue
        }
        set path_end [lindex $ends 0]
        set clock [get_property $path_end [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]]
        lappend row [expr {$clock eq "" ? "unclocked" : [get_name $clock]}] [format %.3f [get_property $path_end slack]]
    }
    puts $out [join $row \t]
    incr ports
    if {[lrange $row 3 end] eq {none none none none} && [dict get $::budget_sides [get_full_name $port]] ne "none"} {
        lappend untimed [list $port $direction]
    }
}

# Budget ports without a timed path
# The search seeds unclocked registers for unconstrained paths only on a
# fresh pass, so the arrivals are dropped first.
if {[info exists untimed]} {
    sta::arrivals_invalid
    foreach item $untimed {
        lassign $item port direction
        set registers [stopped_registers $port $direction]
        if {[llength $registers]} {
            puts $out [join [list stopped [get_full_name $port] [join $registers ,]] \t]
        }
    }
}
close $out
puts "SLACKS DONE: $ports ports"

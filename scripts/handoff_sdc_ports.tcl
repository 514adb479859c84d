# Port slacks of the block's netlist under one SDC at one corner

foreach name {SLACKS_LIBS SLACKS_NETLIST SLACKS_SPEF SLACKS_SDC SLACKS_CORNER SLACKS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "SLACKS FAIL: $name is not set"
        exit 1
    }
}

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

# The hand-off SDC takes its budget reference by corner.
set ::raiatea_npu_corner $::env(SLACKS_CORNER)
set ::clock_tree_built 1
if {[catch {source $::env(SLACKS_SDC)} message]} {
    puts "SLACKS FAIL: $::env(SLACKS_SDC): $message"
    exit 1
}
foreach clock [all_clocks] {
    set_propagated_clock $clock
}

# An SDC that asks for clock arrivals fixes each net's reduced parasitics
# before its later commands, so the parasitics are read again, as sign-off
# does.
read_spef $::env(SLACKS_SPEF)

# A pin's arrival asked before the first full timing update crashes the
# timer in sta (3.1.0), so the whole design is timed first.
worst_slack -max
worst_slack -min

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
}
close $out
puts "SLACKS DONE: $ports ports"

# Liberty timing models of the routed block in one mode (HANDOFF_MODE) at one corner (HANDOFF_CORNER), late and early

foreach name {HANDOFF_LIBS HANDOFF_DB HANDOFF_SPEF HANDOFF_SDC HANDOFF_MODE HANDOFF_CORNER HANDOFF_LIB HANDOFF_LIB_EARLY} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "HANDOFF FAIL: $name is not set"
        exit 1
    }
}

# Each corner is written in a session of its own, since with several corners
# loaded the fast model takes the slow corner's clock-to-output delays.
suppress_message STA 1212
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# The mode's sign-off SDC
# The model's arcs count from its own pins, and the die top adds its drivers
# and loads to them. write_timing_model keeps an input's driving cell in each
# of its arcs and a load set here in each output arc, so both would be counted
# twice at the top. set_driving_cell and set_load are therefore held back
# while the model is written, and applied afterwards for the measurements.
set held_back {}
foreach command {set_driving_cell set_load} {
    rename ::$command ::handoff_$command
    proc ::$command {args} "lappend ::held_back \[linsert \$args 0 ::handoff_$command\]"
}
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
foreach command {set_driving_cell set_load} {
    rename ::$command {}
    rename ::handoff_$command ::$command
}

# Raw model
# write_timing_model sets every derate aside, so its setup and hold arcs
# and its clock-to-output delays are those of a block without OCV.
set mode $::env(HANDOFF_MODE)
set corner [string tolower $::env(HANDOFF_CORNER)]
set library raiatea_npu_[expr {$mode eq "func" ? "" : "${mode}_"}]$corner
set raw $::env(HANDOFF_LIB).raw
write_timing_model -library_name $library -cell_name raiatea_npu $raw

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

proc clock_of {path_end side} {
    set clock [get_property $path_end [expr {$side eq "input" ? "endpoint_clock" : "startpoint_clock"}]]
    return [expr {$clock eq "" ? "" : [get_name $clock]}]
}

# The worst path from each input and transition: the first cell pin on it,
# the port net's delay to that pin, the data delay from it, and the capture
# clock, its latency and the register's setup or hold time. Path ends are
# read at once, because the next search deletes them.
proc input_paths {} {
    set found {}
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        foreach side {max min} {
            foreach rf {rise fall} {
                set ends [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
                if {![llength $ends]} {
                    continue
                }
                set path_end [lindex $ends 0]
                set points [get_property $path_end points]
                if {[$path_end is_path_delay] || [$path_end check_role] ni {setup hold} || [llength $points] < 2} {
                    dict set found $name $side $rf {}
                    continue
                }
                set first [lindex $points 1]
                set net_delay [expr {[get_property $first arrival] - [get_property [lindex $points 0] arrival]}]
                set data_delay [expr {[ps [$path_end data_arrival_time]] - [get_property $first arrival]}]
                set clock [clock_of $path_end input]
                set latency [ps [$path_end target_clk_delay]]
                set margin [ps [$path_end margin]]
                set first [get_property $first pin]
                dict set found $name $side $rf [list $port $first $net_delay $data_delay $clock $latency $margin]
            }
        }
    }
    return $found
}

# Port nets
# The die top computes each port net's delay itself, with its own driver on
# the model pin's capacitance, while the block's own timing has the driving
# cell on the net's parasitics. The arcs count from the port's arrival, less
# the delay that the top will compute for the sign-off driving cell.
proc port_net_loads {port} {
    return [get_pins -quiet -of_objects [get_nets [get_full_name $port]] -filter "direction == input"]
}

proc net_delay {port load side rf} {
    return [expr {[get_property $load arrival_${side}_$rf] - [get_property [sta::get_port_pin $port] arrival_${side}_$rf]}]
}

# Sign-off conditions
# The drivers and loads go back in place and the parasitics are read again,
# because the SDC's arrival queries fixed each net's reduced parasitics.
foreach command $held_back {
    {*}[lreplace $command 0 0 [string map {::handoff_ ::} [lindex $command 0]]]
}
read_spef $::env(HANDOFF_SPEF)
set sign_off_load ""
foreach command $held_back {
    if {[lindex $command 0] eq "::handoff_set_load"} {
        set sign_off_load [lsearch -inline -not -glob [lrange $command 1 end] -*]
    }
}
if {![string is double -strict $sign_off_load]} {
    puts "HANDOFF FAIL: no output load in $::env(HANDOFF_SDC)"
    exit 1
}

set inputs [input_paths]
set clock_loads {}
foreach clock {core_clk ring_clk} {
    set loads [port_net_loads [get_ports $clock]]
    if {[llength $loads] != 1} {
        puts "HANDOFF FAIL: $clock drives [llength $loads] pins, not one buffer"
        exit 1
    }
    dict set clock_loads $clock [lindex $loads 0]
}

# Output delays at the sign-off load, from the clock's edge at the pin
set outputs {}
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach side {max min} {
        foreach rf {rise fall} {
            set ends [find_timing_paths -${rf}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
            if {![llength $ends]} {
                continue
            }
            set path_end [lindex $ends 0]
            dict set outputs $name [clock_of $path_end output] $side $rf [ps [$path_end data_arrival_time]]
        }
    }
}

# Port nets as the top sees them
# Each input and clock net is made one lumped capacitance, that of the model
# pin, so that the driving cell's delay is computed as at the top.
set pin_capacitance {}
foreach line [split [read [set source_file [open $raw]]] \n] {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^\s*capacitance : ([-0-9.]+)} $line -> capacitance] && ![dict exists $pin_capacitance $pin]} {
        dict set pin_capacitance $pin $capacitance
    }
}
close $source_file
foreach port [all_inputs] {
    set pin [sta::get_port_pin $port]
    sta::set_pi_model $pin [dict get $pin_capacitance [get_full_name $port]] 0 0
    foreach load [port_net_loads $port] {
        sta::set_elmore $pin $load 0
    }
}

set top_nets {}
foreach clock {core_clk ring_clk} {
    foreach side {max min} {
        dict set top_nets $clock $side [net_delay [get_ports $clock] [dict get $clock_loads $clock] $side rise]
    }
}

# Input checks with OCV
# For the worst path from each input and transition, setup is the data delay
# less the capture clock's latency plus the register's setup time, and hold
# the latency less the data delay plus the hold time, all derated as in
# sign-off.
set checks {}
set bounded {}
dict for {name sides} $inputs {
    dict for {side transitions} $sides {
        dict for {rf found} $transitions {
            if {![llength $found]} {
                lappend bounded "$name $side $rf"
                continue
            }
            lassign $found port first block_net data_delay clock latency margin
            set top_net [net_delay $port $first $side $rf]
            set data_delay [expr {$data_delay + $block_net - $top_net}]
            set capture_side [expr {$side eq "max" ? "min" : "max"}]
            set latency [expr {$latency - [dict get $top_nets $clock $capture_side]}]
            if {$side eq "max"} {
                set value [expr {$data_delay - $latency + $margin}]
            } else {
                set value [expr {$latency - $data_delay + $margin}]
            }
            dict set checks $name $clock $side $rf $value
        }
    }
}

# Clock-to-output delays with OCV
# The top adds its own delay of the clock net to the arcs, as for the inputs.
dict for {name clocks} $outputs {
    dict for {clock sides} $clocks {
        dict for {side transitions} $sides {
            dict for {rf arrival} $transitions {
                dict set outputs $name $clock $side $rf \
                    [expr {$arrival - [dict get $top_nets $clock $side]}]
            }
        }
    }
}
puts "handoff: [dict size $checks] inputs with setup and hold checks, [dict size $outputs] outputs"
puts "handoff: left as written, without a setup or hold check: [join $bounded {, }]"

# Linear interpolation in a load table, and beyond its ends
proc at_load {loads values load} {
    set last [expr {[llength $loads] - 1}]
    set index 0
    while {$index < $last - 1 && $load > [lindex $loads $index+1]} {
        incr index
    }
    set x0 [lindex $loads $index]
    set x1 [lindex $loads $index+1]
    set y0 [lindex $values $index]
    set y1 [lindex $values $index+1]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc number_list {line} {
    regexp {\("([^"]*)"\)} $line -> text
    return [lmap word [split $text ,] {string trim $word}]
}

proc values_line {line numbers} {
    regsub {\("[^"]*"\)} $line "(\"[join [lmap number $numbers {format %.5f $number}] ,]\")" line
    return $line
}

# Arcs of the two models
# Setup and hold values are replaced by the derated ones in both models. The
# clock-to-output tables are moved so that at the sign-off load they give the
# block's latest (late model) or earliest (early model) derated arrival. The
# top's tool adds the model pin's own capacitance (the block's net) to the
# load, as the writer's tables expect.
set source_file [open $raw]
set raw_lines [split [read $source_file] \n]
close $source_file
set models {late {} early {}}
set replaced 0
set moved 0
set problems {}
set pin ""
foreach line $raw_lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set related ""
        set type ""
        set capacitance 0.0
    }
    regexp {^\s*capacitance : ([-0-9.]+)} $line -> capacitance
    regexp {^\s*related_pin : "([^"]+)"} $line -> related
    regexp {^\s*timing_type : (\w+)} $line -> type
    regexp {^\s*((rise|fall)_(constraint|transition)|cell_(rise|fall))\(} $line -> table
    if {[regexp {^\s*index_1\(} $line]} {
        set loads [number_list $line]
    }
    set late $line
    set early $line
    if {[regexp {^\s*values\(} $line]} {
        if {$type in {setup_rising hold_rising}} {
            set side [expr {$type eq "setup_rising" ? "max" : "min"}]
            set rf [lindex [split $table _] 0]
            if {[dict exists $checks $pin $related $side $rf]} {
                set late [values_line $line [list [dict get $checks $pin $related $side $rf]]]
                set early $late
                incr replaced
            } elseif {"$pin $side $rf" ni $bounded} {
                lappend problems "no $side check of $pin $rf to $related"
            }
        } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall}} {
            set written [number_list $line]
            set rf [lindex [split $table _] 1]
            set reference [at_load $loads $written [expr {$sign_off_load + $capacitance}]]
            foreach {model side} {late max early min} {
                if {![dict exists $outputs $pin $related $side $rf]} {
                    lappend problems "no $side arrival of $pin $rf from $related"
                    continue
                }
                set offset [expr {[dict get $outputs $pin $related $side $rf] - $reference}]
                set $model [values_line $line [lmap value $written {expr {$value + $offset}}]]
            }
            incr moved
        }
    }
    dict lappend models late $late
    dict lappend models early $early
}
if {[llength $problems]} {
    puts "HANDOFF FAIL: [llength $problems] arcs without a measurement: [join [lrange $problems 0 9] {; }]"
    exit 1
}
puts "handoff: $replaced setup and hold values derated, $moved clock-to-output tables moved"

# Ports without arcs
# A port that case analysis holds has no arcs, nor has one whose every path
# ends at registers whose clock pin the timer holds at a constant. In
# scan_shift that is the BIST's ports: the timer takes the BIST clock gate as
# shut, since it reads its ENA at 0 and not its SE at 1. The test modes'
# models name both kinds and the reason, and any other port without a path
# stops the writer. The functional models keep release 1.0.1's text, in
# which only the three mode pins are held.
set clock_pin_of {}
foreach pin [all_registers -clock_pins] {
    dict set clock_pin_of [get_full_name [$pin instance]] $pin
}

source [file join [file dirname [info script]] .. scripts stopped_registers.tcl]

# The clock gate above a register's clock pin, through buffers and inverters
proc clock_gate_of {pin} {
    for {set step 0} {$step < 32} {incr step} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        if {[string match ICG* [get_property $cell ref_name]]} {
            return $cell
        }
        set pin [get_pins -quiet -of_objects $cell -filter "direction == input"]
        if {[llength $pin] != 1} {
            return ""
        }
    }
    return ""
}

set held {}
set unclocked {}
set stopped {}
set unexplained {}
sta::arrivals_invalid
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    if {[dict exists $inputs $name] || [dict exists $outputs $name]} {
        continue
    }
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
        lappend held $name
        continue
    }
    set registers [stopped_registers $port [get_property $port direction]]
    if {![llength $registers]} {
        lappend unexplained $name
        continue
    }
    lappend unclocked $name
    set stopped [lsort -unique [concat $stopped $registers]]
}
if {[llength $unexplained]} {
    puts "HANDOFF FAIL: in $mode, no timed path and no reason for [join $unexplained {, }]"
    exit 1
}
set gates {}
foreach register $stopped {
    set gate [clock_gate_of [dict get $clock_pin_of $register]]
    if {$gate eq ""} {
        puts "HANDOFF FAIL: in $mode, no clock gate found above $register"
        exit 1
    }
    set pins {}
    foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
        set value [sta::pin_sim_logic_value $pin]
        if {$value in {0 1}} {
            lappend pins "[lindex [split [get_full_name $pin] /] end] $value"
        }
    }
    dict set gates [get_full_name $gate] [join $pins {, }]
}

set stated ""
foreach clock [all_clocks] {
    lappend periods "[get_name $clock] [format %.0f [get_property $clock period]] ps"
}
append stated "/* Clock periods in $mode: [join $periods {, }] */\n"
if {[llength $held]} {
    append stated "/* No arcs in $mode, held by case analysis: [join $held {, }] */\n"
}
if {[llength $unclocked]} {
    set behind [join [lmap {gate pins} $gates {expr {"the clock gate $gate ($pins)"}}] {, }]
    append stated "/* No arcs in $mode, untimed: [join $unclocked {, }] (the timer holds the clock of\n"
    append stated "   [join $stopped {, }] at a constant behind $behind) */\n"
}
puts "handoff: without arcs, held by case analysis: [join $held {, }]"
puts "handoff: without arcs, untimed: [join $unclocked {, }]"

# Header and comment
# The library's comment states the mode and corner. The file has no date.
foreach {model target} [list late $::env(HANDOFF_LIB) early $::env(HANDOFF_LIB_EARLY)] {
    set text [join [dict get $models $model] \n]
    set comment "raiatea_npu, $mode mode, $::env(HANDOFF_CORNER) corner, routed and extracted, $model delays with OCV"
    if {[regsub {comment\s*:\s*"";} $text "comment : \"$comment\";" text] != 1} {
        puts "HANDOFF FAIL: no empty library comment in $raw"
        exit 1
    }
    if {$model eq "early"} {
        if {[regsub {library \(raiatea_npu_(\w+)\)} $text "library (raiatea_npu_\\1_early)" text] != 1} {
            puts "HANDOFF FAIL: no library name in $raw"
            exit 1
        }
    }

    # The writer leaves the cell's area without its semicolon, which stricter
    # Liberty readers refuse.
    if {[regsub {(\n\s*area : [0-9.]+) *\n} $text "\\1 ;\n" text] != 1} {
        puts "HANDOFF FAIL: no cell area line in $raw"
        exit 1
    }
    set file [open $target w]
    puts $file "/* Generated by make handoff (flow/handoff_model.tcl) */"
    if {$mode ne "func"} {
        puts -nonewline $file $stated
    }
    puts -nonewline $file $text
    close $file
}
file delete $raw
puts "HANDOFF MODEL $::env(HANDOFF_CORNER) written: $::env(HANDOFF_LIB) $::env(HANDOFF_LIB_EARLY)"

# Clock arrivals of the routed block's registers at one corner, in one mode

foreach name {HANDOFF_LIBS HANDOFF_DB HANDOFF_SPEF HANDOFF_MODE_SDC HANDOFF_ARRIVALS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "HANDOFF FAIL: $name is not set"
        exit 1
    }
}

suppress_message STA 1212
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Sign-off's own constraints, read as the sign-off command reads them
set ::clock_tree_built 1
source $::env(HANDOFF_MODE_SDC)
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
read_spef $::env(HANDOFF_SPEF)

set out [open $::env(HANDOFF_ARRIVALS) w]

# Mean and the register that at_mean_arrival took
foreach clock {core_clk ring_clk} {
    puts $out [join [list mean $clock [mean_clock_arrival $clock]] \t]
}
foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock pin
    puts $out [join [list chosen $clock $pin] \t]
}

# Every register's clock arrival, rising edge, late and early. The SRAMs are
# left out, as the sign-off helper leaves them out of the mean.
set count 0
foreach pin [all_registers -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    set clocks [get_property $pin clocks]
    if {[$master isBlock] || [llength $clocks] != 1} {
        continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
        continue
    }
    puts $out [join [list register [get_full_name $pin] [get_name [lindex $clocks 0]] [$master getName] $late $early] \t]
    incr count
}
close $out
puts "HANDOFF ARRIVALS written: $count registers"

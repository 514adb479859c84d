# Worst paths through ECO 1's cells at one corner

foreach name {ECO_DB ECO_SPEF ECO_SDC ECO_LIBS ECO_SIDE ECO_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ECO PATHS FAIL: $name is not set"
        exit 1
    }
}

suppress_message STA 1212
foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
read_db $::env(ECO_DB)
set ::clock_tree_built 1
source $::env(ECO_SDC)
read_spef $::env(ECO_SPEF)

set outputs [get_pins -quiet eco1_*/Y]
if {[llength $outputs] == 0} {
    puts "ECO PATHS FAIL: no ECO 1 cell in the database"
    exit 1
}

# one line a cell: the worst path through its output
set out [open $::env(ECO_OUT) w]
set worst ""
foreach pin $outputs {
    set paths [find_timing_paths -through $pin -path_delay $::env(ECO_SIDE) -group_path_count 1]
    if {![llength $paths]} {
        puts $out [format "%-28s untimed" [get_full_name $pin]]
        continue
    }
    set path [lindex $paths 0]
    set slack [expr {[$path slack] * 1e12}]
    # The path's pins run from the endpoint back to the clock source. The
    # start is the register whose output is on it, or else its first pin.
    set pins [[$path path] pins]
    set start [get_full_name [lindex $pins end]]
    foreach path_pin $pins {
        if {[regexp {^(.*)/QN?$} [get_full_name $path_pin] -> register]} {
            set start $register
        }
    }
    puts $out [format "%-26s %9.2f ps  %s -> %s" [get_full_name $pin] $slack $start [get_full_name [$path pin]]]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin $pin
    }
}
close $out
report_checks -through $worst_pin -path_delay $::env(ECO_SIDE) -fields {slew cap fanout} -digits 1
puts [format "ECO PATHS DONE: %d cells, worst %s slack %.2f ps through %s" \
    [llength $outputs] $::env(ECO_SIDE) $worst [get_full_name $worst_pin]]

# Shift timing of the registers behind clock gates that OpenSTA holds shut in
# scan_shift, at one corner
#
# OpenSTA takes an integrated clock gate's output as a constant 0 when its
# clock-gate enable pin is at 0, and does not read its test enable. In
# scan_shift the BIST clock gate has ENA at 0 (mbist_mode 0) and SE at 1
# (scan_enable 1), so the gate passes the clock in silicon, while the timer,
# the sign-off command's included, leaves the registers behind it without a
# clock. This session reads the mode as sign-off does, lists the registers
# without a clock, holds ENA at 1 on every gate whose ENA is 0 and SE is 1,
# and times those registers' shift paths. With ENA or SE at 1 the gate takes
# the same open-gate arc from CLK to GCLK, and ENA has no check while SE is
# at 1, so the timing is that of the gate as it is in shift.

foreach name {SHIFT_LIBS SHIFT_LEFS SHIFT_NETLIST SHIFT_SPEF SHIFT_SDC SHIFT_OUT SHIFT_OPEN_GATES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "SHIFT FAIL: $name is not set"
        exit 1
    }
}

source [file join [file dirname [info script]] read_mode.tcl]

suppress_msg 1212
foreach lib $::env(SHIFT_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SHIFT_LEFS) {
    read_lef $lef
}
read_verilog $::env(SHIFT_NETLIST)
link_design raiatea_npu
read_spef $::env(SHIFT_SPEF)

read_mode $::env(SHIFT_SDC) $::env(SHIFT_SPEF) SHIFT

set out [open $::env(SHIFT_OUT) w]

proc value {pin} {
    sta::pin_sim_logic_value $pin
}

# Spare flops keep their clock pin on the cluster's tie cell until a metal
# fix uses them, so they have no clock in any mode and are listed apart.
proc tied_spare {pin} {
    set inst [$pin instance]
    if {![regexp {^spare_[0-9]+_dff_[0-9]+$} [get_full_name $inst]]} {
        return 0
    }
    set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    expr {[llength $drivers] == 1 && [string match TIELO* [get_property [[lindex $drivers 0] instance] ref_name]]}
}

# Register clock pins that no clock reaches
proc unclocked {} {
    set names {}
    foreach pin [all_registers -clock_pins] {
        if {![llength [get_property $pin clocks]] && ![tied_spare $pin]} {
            lappend names [get_full_name $pin]
        }
    }
    return [lsort $names]
}

proc worst {side args} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
    set slack ""
    foreach path_end $ends {
        set this [get_property $path_end slack]
        if {$slack eq "" || $this < $slack} {
            set slack $this
        }
    }
    return [expr {$slack eq "" ? "none" : [format %.3f $slack]}]
}

foreach side {max min} {
    puts $out [join [list design $side [format %.3f [worst_slack -$side]]] \t]
}

set spares 0
foreach pin [all_registers -clock_pins] {
    if {[tied_spare $pin]} {
        incr spares
    }
}
puts $out [join [list spares $spares] \t]

set before [unclocked]
foreach pin $before {
    puts $out [join [list unclocked before $pin] \t]
}

# Clock gates whose ENA is held at 0 and SE at 1: open in silicon, shut for
# the timer
set gates {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {![string match ICG* $master]} {
        continue
    }
    set name [get_full_name $cell]
    set ena [value [get_pins $name/ENA]]
    set se [value [get_pins $name/SE]]
    set gclk [value [get_pins $name/GCLK]]
    puts $out [join [list gate $name $master $ena $se $gclk] \t]
    if {$ena eq "0" && $se eq "1"} {
        lappend gates $name
    }
}

if {$::env(SHIFT_OPEN_GATES)} {
    foreach name $gates {
        set_case_analysis 1 [get_pins $name/ENA]
        puts $out [join [list opened $name] \t]
    }
}
set after [unclocked]
foreach pin $after {
    puts $out [join [list unclocked after $pin] \t]
}

# Shift timing of each register that the gates kept from its clock: paths
# into it and paths from it, setup and hold
foreach pin $before {
    set inst [get_full_name [[get_pins $pin] instance]]
    set row [list register $inst]
    foreach side {max min} {
        lappend row [worst $side -to [get_cells $inst]]
        lappend row [worst $side -from [get_cells $inst]]
    }
    puts $out [join $row \t]
}
foreach side {max min} {
    puts $out [join [list design_after $side [format %.3f [worst_slack -$side]]] \t]
}
close $out
puts "SHIFT DONE"

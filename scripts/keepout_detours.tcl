# Paths that go round the TSV keep-out twice, with their slack at one corner

foreach name {DETOUR_DB DETOUR_SPEF DETOUR_SDC DETOUR_LIBS DETOUR_SIDE DETOUR_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "DETOURS FAIL: $name is not set"
        exit 1
    }
}

suppress_message STA 1212
foreach lib $::env(DETOUR_LIBS) {
    read_liberty $lib
}
read_db $::env(DETOUR_DB)
read_spef $::env(DETOUR_SPEF)
set ::clock_tree_built 1
source $::env(DETOUR_SDC)
read_spef $::env(DETOUR_SPEF)

set block [ord::get_db_block]
set keepout ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {$keepout eq "" || [$box getDX] * [$box getDY] > [$keepout getDX] * [$keepout getDY]} {
        set keepout $box
    }
}
if {$keepout eq ""} {
    puts "DETOURS FAIL: no keep-out blockage in the database"
    exit 1
}

# Side of the keep-out that a point faces, or "" beside a corner
proc side_of {x y} {
    set box $::keepout
    if {$x > [$box xMin] && $x < [$box xMax]} {
        if {$y >= [$box yMax]} {
            return N
        }
        if {$y <= [$box yMin]} {
            return S
        }
    }
    if {$y > [$box yMin] && $y < [$box yMax]} {
        if {$x <= [$box xMin]} {
            return W
        }
        if {$x >= [$box xMax]} {
            return E
        }
    }
    return ""
}

proc inst_side {inst} {
    set box [$inst getBBox]
    side_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match BUF* $master] || [string match INV* $master]}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

set opposite {N S S N W E E W}

# Loads reached from a buffer through further buffers that face no side
proc far_loads {inst depth} {
    set net [output_net $inst]
    if {$net eq "NULL" || $depth > 3} {
        return {}
    }
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load [$iterm getInst]
        set side [inst_side $load]
        if {$side eq "" && [is_buffer $load]} {
            lappend found {*}[far_loads $load [expr {$depth + 1}]]
        } else {
            lappend found [list $load $side]
        }
    }
    return $found
}

# Chains: driver on side s, a buffer on the opposite side (reached directly or
# through cells beside a corner), and a load back on side s
set chains {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set driver_side [inst_side [$driver getInst]]
    if {$driver_side eq ""} {
        continue
    }
    set turn [dict get $opposite $driver_side]
    set middles [list]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {![is_buffer $load]} {
            continue
        }
        set side [inst_side $load]
        if {$side eq $turn} {
            lappend middles $load
        } elseif {$side eq ""} {
            foreach pair [far_loads $load 1] {
                lassign $pair next next_side
                if {$next_side eq $turn && [is_buffer $next]} {
                    lappend middles $next
                }
            }
        }
    }
    foreach middle $middles {
        set back 0
        foreach pair [far_loads $middle 1] {
            if {[lindex $pair 1] eq $driver_side} {
                incr back
            }
        }
        if {$back} {
            lappend chains [list [$driver getInst] $middle $back $driver_side $turn]
        }
    }
}

# Worst slack through each chain's far buffer
set side $::env(DETOUR_SIDE)
set out [open $::env(DETOUR_OUT) w]
puts $out [join [list worst [format %.2f [sta::worst_slack -$side]]] \t]
foreach chain $chains {
    lassign $chain driver middle back driver_side turn
    set output ""
    foreach iterm [$middle getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [get_pins -quiet "[$middle getName]/[[$iterm getMTerm] getName]"]
        }
    }
    set ends [find_timing_paths -through $output -path_delay $side -group_path_count 1]
    set slack none
    set endpoint none
    if {[llength $ends]} {
        set slack [format %.2f [get_property [lindex $ends 0] slack]]
        set endpoint [get_full_name [get_property [lindex $ends 0] endpoint]]
    }
    puts $out [join [list chain [$driver getName] $driver_side [$middle getName] $turn $back $slack $endpoint] \t]
}
close $out
puts "DETOURS DONE: [llength $chains] chains"

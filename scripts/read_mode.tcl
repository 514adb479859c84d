# One mode's constraints, read as sign-off reads them
#
# read_mode SDC SPEF LABEL, on a linked design with its parasitics read:
# sources the SDC at the top level with the clock tree taken as built,
# propagates every clock, reads the parasitics again and times the whole
# design once. An SDC that cannot be read ends the session with
# "LABEL FAIL".
proc read_mode {sdc spef label} {
    set ::clock_tree_built 1
    if {[catch {uplevel #0 [list source $sdc]} message]} {
        puts "$label FAIL: $sdc: $message"
        exit 1
    }
    foreach clock [all_clocks] {
        set_propagated_clock $clock
    }
    # An SDC that asks for clock arrivals fixes each net's reduced
    # parasitics before its later commands, so the parasitics are read
    # again, as sign-off does.
    read_spef $spef
    # A pin's arrival asked before the first full timing update crashes the
    # timer in sta (3.1.0), so the whole design is timed first.
    worst_slack -max
    worst_slack -min
}

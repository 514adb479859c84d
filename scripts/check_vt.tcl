# SLVT share of the standard cells in the database PLACED_DB
set limit_pct 28.0

if {![info exists ::env(PLACED_DB)] || ![file readable $::env(PLACED_DB)]} {
    puts "FAIL vt: no database (PLACED_DB)"
    exit 1
}
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL vt: $::env(PLACED_DB) holds no block"
    exit 1
}

# Count by flavour
# Fill, tap and decap cells and the SRAMs are not counted. A cell of no known
# flavour fails the check, since it could hide SLVT cells.
set counts {L 0 R 0 SL 0}
set unknown {}
set macros 0
set physical 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
        incr physical
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        dict incr counts $flavour
    } else {
        lappend unknown "[$inst getName] ($name)"
    }
}

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
    puts "FAIL vt: no standard cells in $::env(PLACED_DB)"
    exit 1
}
puts [format "Standard cells: %d (not counted: %d fill, tap and decap cells, %d SRAMs)" $total $physical $macros]
foreach flavour {L R SL} {
    set count [dict get $counts $flavour]
    puts [format "  %-2s %7d  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
set failed 0
if {[llength $unknown]} {
    puts "FAIL vt: [llength $unknown] cells of no known flavour, such as [lindex $unknown 0]"
    set failed 1
}
if {$share > $limit_pct} {
    puts [format "FAIL vt: SLVT is %.2f%% of %d standard cells, above %.0f%%" $share $total $limit_pct]
    set failed 1
}
if {$failed} {
    exit 1
}
puts [format "PASS vt: SLVT is %.2f%% of %d standard cells, at most %.0f%%" $share $total $limit_pct]

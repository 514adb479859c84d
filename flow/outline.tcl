# Die outline from the specification's utilization formula

# The core is 2:1 (W = 2H), with 54% utilization over the core less the
# keep-out of (H/3)^2, so (2 - 1/9) H^2 = (17/9) H^2 = (cells + macros) / 0.54.
# H is rounded up to whole row pairs (0.54 um), which keeps W = 2H on the
# 0.054 um site grid. The die adds one row height (0.27 um) on every side, so
# that the outer supply rails lie wholly inside it.

set block [ord::get_db_block]

set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] \
            * [ord::dbu_to_microns [$master getHeight]]}]
    }
}

set cell_area $::env(NPU_CELL_AREA)
set utilization $::env(NPU_UTILIZATION)
set height [expr {sqrt(9.0 / 17.0 * ($cell_area + $macro_area) / $utilization)}]
set height [expr {0.54 * ceil($height / 0.54)}]
set width [expr {2.0 * $height}]
set margin 0.27

puts [format "Outline: cells %.0f um2, macros %.1f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $width $height]

set ::env(DIE_AREA) [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set ::env(CORE_AREA) [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]

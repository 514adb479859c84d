# Die outline from the specification's utilization formula

# The weight-store banks stand upright and span the core's height, so the core
# height H is their height rounded up to whole row pairs (0.54 um). The width
# then gives 54% utilization over the core less the keep-out of (H/3)^2:
# W = ((cells + macros) / 0.54 + H^2 / 9) / H, rounded up to the 0.054 um site
# grid. The die adds one row height (0.27 um) on every side, so that the outer
# supply rails lie wholly inside it.

set block [ord::get_db_block]

set macro_area 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set width [ord::dbu_to_microns [$master getWidth]]
        set height [ord::dbu_to_microns [$master getHeight]]
        set macro_area [expr {$macro_area + $width * $height}]
        set macro_height [expr {max($macro_height, $height)}]
    }
}

set cell_area $::env(NPU_CELL_AREA)
set utilization $::env(NPU_UTILIZATION)
set height [expr {0.54 * ceil($macro_height / 0.54)}]
set width [expr {(($cell_area + $macro_area) / $utilization + $height * $height / 9.0) / $height}]
set width [expr {0.054 * ceil($width / 0.054 - 1e-9)}]
set margin 0.27

puts [format "Outline: cells %.0f um2, macros %.1f um2, core %.3f x %.2f um" \
    $cell_area $macro_area $width $height]

set ::env(DIE_AREA) [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set ::env(CORE_AREA) [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]

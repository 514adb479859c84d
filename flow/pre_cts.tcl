# Clock tree preparation
#
# Clock wires are estimated on M5, where the tree is routed; the platform's
# default estimate (51 ohm/um) would make the tree's buffers far too large.
set_wire_rc -clock -layer M5

# The SRAM clock pins come off their nets before the tree is built and are
# hung on the register tree afterwards (post_cts.tcl). Left on, the builder
# gives the SRAMs a macro tree of their own, clocked well before the flops.
set block [ord::get_db_block]
set ::npu_sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin ni {clk rclk wclk}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        lappend ::npu_sram_clocks [list [$inst getName] $pin [$net getName]]
        $iterm disconnect
    }
}
utl::info FLW 901 "Took [llength $::npu_sram_clocks] SRAM clock pins off the clock nets before the tree."

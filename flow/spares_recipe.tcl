# Spare-cell cluster and control units

# kind, master, count; every input is held by the cluster's tie cell
set ::spare_cells {
    inv   INVx1_ASAP7_75t_R    2
    nand2 NAND2x1_ASAP7_75t_R  2
    nor2  NOR2x1_ASAP7_75t_R   2
    aoi21 AOI21x1_ASAP7_75t_R  1
    oai21 OAI21x1_ASAP7_75t_R  1
    xor2  XOR2x1_ASAP7_75t_R   1
    buf   BUFx2_ASAP7_75t_R    1
    dff   DFFHQNx1_ASAP7_75t_R 2
}
set ::spare_tie TIELOx1_ASAP7_75t_R
set ::spare_tie_pin L

set ::control_units {u_wfetch u_wload u_seq u_ring u_mbist}

# Names: spare_012_nand2_1, the tie cell spare_012_tie on net spare_012_lo
proc spare_name {cluster kind index} {
    format "spare_%03d_%s_%d" $cluster $kind $index
}
proc spare_tie_name {cluster} {
    format "spare_%03d_tie" $cluster
}
proc spare_tie_net {cluster} {
    format "spare_%03d_lo" $cluster
}

# A unit's placed region: the box of the middle 90% of its named cells in x
# and in y (dbu), so that a few outliers near the ports don't stretch it
proc unit_region {block unit} {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[string match "$unit.*" [$inst getName]]} {
            set box [$inst getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    set count [llength $xs]
    if {$count < 10} {
        error "unit $unit has $count named cells"
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set low [expr {int(0.05 * $count)}]
    set high [expr {int(0.95 * $count)}]
    list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]
}

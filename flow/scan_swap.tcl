# Scan flops in place of the plain ones

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_enable] getNet]

# scan_replace fails on ASAP7, so each DFFHQNx1..3 becomes the SDFH of the
# same drive and flavour by hand, under its own name. SDFH has QN only, like
# the flop it replaces, so the chains invert at every stage. The reset
# synchronizers' DFFASRHQN flops have no scan twin and stay as they are.
# SI loops back to the flop's own QN until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive flavour]} {
        continue
    }
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]

    set name [$inst getName]
    set d_net [[$inst findITerm D] getNet]
    set clock_net [[$inst findITerm CLK] getNet]
    set qn_net [[$inst findITerm QN] getNet]
    if {$qn_net eq "NULL"} {
        set qn_net [odb::dbNet_create $block "${name}_qn"]
    }
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    [$scan_inst findITerm D] connect $d_net
    [$scan_inst findITerm CLK] connect $clock_net
    [$scan_inst findITerm QN] connect $qn_net
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect $qn_net
    $scan_inst setOrient $orientation
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    incr swapped
}
puts "Scan swap: $swapped flops now SDFH"

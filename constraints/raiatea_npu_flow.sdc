# raiatea_npu constraints for placement, clock tree and routing

# As the functional mode, but with the static test controls left free. The
# shift paths behind the clock gates then get timed and hold repair, and the
# BIST paths through the SRAM wrappers are timed at speed.
set core_period 1111

# The flow reads a copy of this file from its results folder.
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists $constraints_dir/raiatea_npu_common.sdc]} {
    set constraints_dir $::env(CONSTRAINTS_DIR)
}
source $constraints_dir/raiatea_npu_common.sdc

# Static test controls
# test_mode, scan_enable and mbist_mode change only between test steps. A zero
# input delay on core_clk gives their paths a start and a core period to
# settle, which also covers the scan enable tree.
set static_ports [get_ports {test_mode scan_enable mbist_mode}]
set_input_delay {*}$core_edge 0 $static_ports
# A static control has no hold relation to either clock.
set_false_path -hold -from $static_ports
# The reset bypass joins test_mode and the reset pins to the ready and valid
# outputs, a path that the sign-off modes never time: in func and mbist the
# bypass is off, and in scan_shift the resets are held. The one-period reset
# bound could never cover ring_out_valid's 4 ns outside budget, so these paths
# would only draw repair that no mode needs.
set_false_path -from [get_ports {test_mode core_rst_n ring_rst_n}] -to [all_outputs]
# The same bypass joins the reset pins to the data pins of every register
# with a synchronous reset, and to the clock gates' enables. No sign-off mode
# times that path either: in func and mbist test_mode = 0 selects the
# synchronizer's output (case analysis in their SDCs), and in scan_shift both
# reset pins are held at 1. Left timed, it put 748 endpoints at up to -80 ps,
# and the lane gates' enables at -63 ps, in the slow corner of the routed run
# route-3, which sign-off's func, mbist and scan_shift runs on the same layout
# did not report. The bound on the synchronizers' clear pins stays: those are
# asynchronous pins, not data pins.
set reset_bypass_ends [all_registers -data_pins]
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    lappend reset_bypass_ends [get_pins -of_objects $gate -filter "name == ENA"]
}
set_false_path -from [get_ports {core_rst_n ring_rst_n}] -to $reset_bypass_ends

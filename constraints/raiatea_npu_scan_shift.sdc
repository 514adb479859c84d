# raiatea_npu sign-off constraints, scan shift mode
set core_period 10000

# Shift mode: reset synchronizers bypassed and clock gates open
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_enable]
# Shift mode: BIST off
set_case_analysis 0 [get_ports mbist_mode]
# Shift mode: the tester holds both resets released, since in test_mode the
# pins drive every synchronous reset and would clear the chains.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

source [file join [file dirname [info script]] raiatea_npu_common.sdc]

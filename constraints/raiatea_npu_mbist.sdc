# raiatea_npu sign-off constraints, memory BIST mode
set core_period 1111

# BIST mode: scan off
set_case_analysis 0 [get_ports test_mode]
# BIST mode: no shift
set_case_analysis 0 [get_ports scan_enable]
# BIST mode: the SRAMs go to the BIST controller while a run is in progress
set_case_analysis 1 [get_ports mbist_mode]

source [file join [file dirname [info script]] raiatea_npu_common.sdc]

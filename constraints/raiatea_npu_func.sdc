# raiatea_npu sign-off constraints, functional mode
set core_period 1111

# Functional mode: scan off
set_case_analysis 0 [get_ports test_mode]
# Functional mode: no shift
set_case_analysis 0 [get_ports scan_enable]
# Functional mode: the SRAMs belong to the design, not to the BIST
set_case_analysis 0 [get_ports mbist_mode]

source [file join [file dirname [info script]] raiatea_npu_common.sdc]

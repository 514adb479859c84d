# raiatea_npu settings for placement, scan and timing closure

# Placement and scan
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Timing closure at both corners
# The SRAM clock pins come off before the tree is built and join the register
# tree after it. The SDC is then read again and timing repaired.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 15
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl

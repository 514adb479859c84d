# raiatea_npu floorplan settings

# NPU_CELL_AREA is the standard-cell area after repair (um2). The outline
# follows from it at 54% utilization. The first synthesis with LANES = 3 gave
# 8,968 um2, and the scan flops add 599 um2.
export NPU_CELL_AREA ?= 9600
export NPU_UTILIZATION = 0.54
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Bump array offset from the die's south-west corner (um)
# The die is 281.34 x 140.94 um and the keep-out x 70.3 to 117.3, y 47.0 to
# 94.0. The bump in the keep-out must have its neighbours' landings (20 um)
# 5 um clear of it, so its centre lies within x 82.3 to 105.3 and y 59.0 to
# 82.0. We put it at (90.5, 70.5), which centres the array of 5 columns and
# 3 rows on the die, with the outer landings at x 30.5 to 250.5 and y 10.5 to
# 130.5. The neighbours' landings are then 13.2 um or more from the keep-out.
export NPU_BUMP_OFFSET = 40.5 20.5

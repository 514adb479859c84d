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
# The die is 241.38 x 167.4 um and the keep-out x 52.54 to 108.38, y 55.62 to
# 111.78. With five columns and three rows at 50 um, the middle row sits at
# the keep-out's half height (y 83.7), which leaves 11.9 um between the
# keep-out and the landings above and below it. The second column's bump falls
# in the keep-out; its neighbours' landings stay 5 um clear of the keep-out for
# x 73.4 to 87.5, and the east column's landing stays inside the die for x up
# to 81.4. We take x = 77.5, so the array's first column lies at 27.5 um.
export NPU_BUMP_OFFSET = 27.5 33.7

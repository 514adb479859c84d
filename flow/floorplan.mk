# raiatea_npu floorplan settings

# NPU_CELL_AREA is the standard-cell area after repair (um2). The outline
# follows from it at 54% utilization. It was fixed at RTL freeze from the
# routed run route-3, which measured 9,886 um2 (taps, fill and decap aside).
export NPU_CELL_AREA ?= 9900
export NPU_UTILIZATION = 0.54
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Bump array offset from the die's south-west corner (um)
# The die is 244.674 x 167.4 um and the keep-out x 53.62 to 109.51, y 55.62 to
# 111.78. With five columns and three rows at 50 um, the middle row sits at
# the keep-out's half height (y 83.7), which leaves 11.9 um between the
# keep-out and the landings above and below it. The second column's bump falls
# in the keep-out; its neighbours' landings stay 5 um clear of the keep-out for
# x 74.5 to 88.6, and the east column's landing stays inside the die for x up
# to 84.7. We take x = 77.5, so the array's first column lies at 27.5 um.
export NPU_BUMP_OFFSET = 27.5 33.7

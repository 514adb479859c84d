# Spare cells on a routed database: release 1.1's for release 1.2, or the one
# named by SPARES_FROM with the stamp of the stage that made it

SPARES_RESULTS = $(FLOW_WORK)/results/asap7/raiatea_npu/spares
SPARES_LOGS = $(FLOW_WORK)/logs/asap7/raiatea_npu/spares
SPARES_REPORTS = $(FLOW_WORK)/reports/asap7/raiatea_npu/spares
SPARES_DB = $(SPARES_RESULTS)/6_final.odb
SPARES_FROM ?= $(ECO1_RESULTS)
SPARES_FROM_STAMP ?= eco1
SPARES_INPUTS = flow/spares.tcl flow/spares_recipe.tcl
SPARES_ORFS = $(ORFS) FLOW_VARIANT=spares NUM_CORES=$(ROUTE_CORES) NPU_SPARES_RECIPE=$(abspath flow/spares_recipe.tcl)
SPARES_START = rm -rf $(SPARES_RESULTS) $(SPARES_LOGS) $(SPARES_REPORTS) && mkdir -p $(SPARES_RESULTS) && \
	cp $(SPARES_FROM)/6_final.odb $(SPARES_RESULTS)/6_spares_start.odb && \
	cp $(SPARES_FROM)/6_final.sdc $(SPARES_RESULTS)/6_spares_start.sdc

# The plan alone: sites and figures, no edit
.PHONY: spares spares-plan
spares-plan: eco1
	$(SPARES_START)
	$(SPARES_ORFS) run RUN_SCRIPT=$(abspath flow/spares.tcl) RUN_LOG_NAME_STEM=6_spares_plan SPARES_PLAN_ONLY=1
	@grep "SPARES PLAN" $(SPARES_LOGS)/6_spares_plan.log

SPARES_STEPS = $(SPARES_START) && \
	$(SPARES_ORFS) run RUN_SCRIPT=$(abspath flow/spares.tcl) RUN_LOG_NAME_STEM=6_spares && \
	grep -q "SPARES DONE" $(SPARES_LOGS)/6_spares.log && \
	$(SPARES_ORFS) do-finish do-gds

spares: eco1
	@$(MAKE) --no-print-directory spares-stage

.PHONY: spares-stage
spares-stage:
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$( { cat $(FLOW_STAMPS)/$(SPARES_FROM_STAMP).sha; sha256sum $(SPARES_INPUTS); echo '$(ROUTE_CORES)'; } | sha256sum | cut -d ' ' -f 1 ) && \
	if [ -f $(SPARES_RESULTS)/6_final.gds ] && [ "$$hash" = "$$(cat $(FLOW_STAMPS)/spares.sha 2>/dev/null)" ]; then \
		echo "spares: up to date"; \
	else \
		rm -f $(FLOW_STAMPS)/spares.sha && \
		$(SPARES_STEPS) && \
		echo "$$hash" > $(FLOW_STAMPS)/spares.sha; \
	fi

# The project's own scripts on the database with spares. The chains are
# release 1.0.1's, since the spare flops stay outside them.
.PHONY: spares-scripts
spares-scripts:
	@status=0; \
	$(MAKE) --no-print-directory scan-shift check-vt check-floorplan SCAN_DB=$(SPARES_DB) \
		SCAN_ORDER=$(abspath $(FLOW_RESULTS))/scan_chains_cts.txt VT_DB=$(SPARES_DB) LEGAL_DB=$(SPARES_DB) || status=1; \
	$(MAKE) --no-print-directory scan-shift-timing SHIFT_RESULTS=$(SPARES_RESULTS) \
		SHIFT_TIMING_DIR=build/scan_shift_timing_spares || status=1; \
	$(MAKE) --no-print-directory spares-reach || status=1; \
	exit $$status

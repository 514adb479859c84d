# ECO 1 on release 1.0.1's routed database

ECO1_DIR ?= build/eco
ECO1_SRC = $(ECO1_DIR)/src
ECO1_RESULTS = $(FLOW_WORK)/results/asap7/raiatea_npu/eco1
ECO1_LOGS = $(FLOW_WORK)/logs/asap7/raiatea_npu/eco1
ECO1_SYNTH_WORK = $(ECO1_DIR)/flow
ECO1_PATCHES = eco/rtl.patch eco/tb.patch
ECO1_DB = $(ECO1_RESULTS)/6_final.odb

# Patched copy of the frozen RTL and testbench
.PHONY: eco-source eco-synth eco1
eco-source:
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for p in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$p || exit 1; done

# The patched RTL synthesized as the flow does, for sign-off's equivalence
eco-synth: eco-source
	$(MAKE) --no-print-directory netlist FLOW_WORK=$(ECO1_SYNTH_WORK) NPU_RTL='$(abspath $(ECO1_SRC))/rtl/*.v'

# The edit, routing of the changed nets, then the flow's last stage on the
# result. A run that stops on DRT-1231 is run again, at most twice, with the
# named pins' nets routed again as well.
ECO1_LOG = $(ECO1_LOGS)/6_eco1.log
ECO1_PINS = $(ECO1_RESULTS)/6_eco1_pins.txt
ECO1_STEPS = rm -rf $(ECO1_RESULTS) $(ECO1_LOGS) && mkdir -p $(ECO1_RESULTS) && \
	cp $(FLOW_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_eco1_start.odb && \
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_eco1_start.sdc && \
	for attempt in 1 2 3; do \
		$(ORFS) FLOW_VARIANT=eco1 NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(abspath flow/eco1.tcl) \
			RUN_LOG_NAME_STEM=6_eco1 && grep -q "ECO1 DONE" $(ECO1_LOG) && break; \
		grep -q "DRT-1231" $(ECO1_LOG) && [ $$attempt -lt 3 ] || exit 1; \
		cp $(ECO1_LOG) $(ECO1_LOGS)/6_eco1_attempt$$attempt.log; \
		sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(ECO1_LOG) >> $(ECO1_PINS); \
		echo "WARNING: ECO 1 attempt $$attempt stopped on DRT-1231 at $$(tail -1 $(ECO1_PINS)); running it again"; \
	done && \
	$(ORFS) FLOW_VARIANT=eco1 NUM_CORES=$(ROUTE_CORES) do-finish do-gds

eco1: final
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$( { cat $(FLOW_STAMPS)/final.sha; sha256sum flow/eco1.tcl; echo '$(ROUTE_CORES)'; } | sha256sum | cut -d ' ' -f 1 ) && \
	if [ -f $(ECO1_RESULTS)/6_final.gds ] && [ "$$hash" = "$$(cat $(FLOW_STAMPS)/eco1.sha 2>/dev/null)" ]; then \
		echo "eco1: up to date"; \
	else \
		rm -f $(FLOW_STAMPS)/eco1.sha && \
		$(ECO1_STEPS) && \
		echo "$$hash" > $(FLOW_STAMPS)/eco1.sha; \
	fi

# The project's own scripts on the ECO's database. The chains are release
# 1.0.1's, since the ECO adds no flop.
.PHONY: eco1-scripts
eco1-scripts:
	@status=0; \
	$(MAKE) --no-print-directory reset-xcheck RESET_RTL=$(ECO1_SRC)/rtl RESET_OUT=build/reset_xcheck_eco1 || status=1; \
	$(MAKE) --no-print-directory scan-shift check-vt check-floorplan SCAN_DB=$(ECO1_DB) \
		SCAN_ORDER=$(abspath $(FLOW_RESULTS))/scan_chains_cts.txt VT_DB=$(ECO1_DB) LEGAL_DB=$(ECO1_DB) || status=1; \
	$(MAKE) --no-print-directory scan-shift-timing SHIFT_RESULTS=$(ECO1_RESULTS) \
		SHIFT_TIMING_DIR=build/scan_shift_timing_eco1 || status=1; \
	exit $$status

# Worst paths through the new cells: setup at SS and hold at FF, in func and
# in mbist, where the run signal is not held at 0. The clock-gate copies of
# the sequential Liberty let the BIST clock through, as in sign-off.
ECO1_PATHS_DIR ?= build/eco1_paths
eco1_paths = libs=$$($(call icg_libs,$(call handoff_libs,$(1)))) && env ECO_DB=$(ECO1_DB) ECO_SPEF=$(ECO1_RESULTS)/6_final.spef ECO_SDC=constraints/raiatea_npu_$(3).sdc \
	ECO_LIBS="$$libs" ECO_SIDE=$(2) ECO_OUT=$(ECO1_PATHS_DIR)/$(3)_$(1)_$(2).txt \
	openroad -no_init -no_splash -threads 2 -exit scripts/eco1_paths.tcl > $(ECO1_PATHS_DIR)/$(3)_$(1)_$(2).log 2>&1; \
	grep "ECO PATHS" $(ECO1_PATHS_DIR)/$(3)_$(1)_$(2).log || { tail -20 $(ECO1_PATHS_DIR)/$(3)_$(1)_$(2).log; exit 1; }

.PHONY: eco1-paths
eco1-paths:
	@mkdir -p $(ECO1_PATHS_DIR)
	@$(call eco1_paths,ss,max,func)
	@$(call eco1_paths,ff,min,func)
	@$(call eco1_paths,ss,max,mbist)
	@$(call eco1_paths,ff,min,mbist)

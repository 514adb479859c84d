# Release 1.4: ECO 2's RTL with ECO 3's patches, laid out by a new run of the
# flow, with the spare cells added to its routed database

ECO3_DIR ?= build/eco3
ECO3_SRC = $(ECO3_DIR)/src
ECO3_PATCHES = $(ECO2_PATCHES) eco/eco3_rtl.patch $(wildcard eco/eco3_tb.patch)

# ECO 1's, ECO 2's and ECO 3's patches, on a copy of the frozen RTL and
# testbench. The copy is replaced only when its content changes, since the
# bench and the flow may read it at the same time.
.PHONY: eco3-source
eco3-source:
	rm -rf $(ECO3_SRC).new
	mkdir -p $(ECO3_SRC).new
	cp -r rtl tb $(ECO3_SRC).new/
	for p in $(ECO3_PATCHES); do patch -s -p1 -d $(ECO3_SRC).new < $$p || exit 1; done
	if diff -r -q $(ECO3_SRC).new $(ECO3_SRC) > /dev/null 2>&1; then \
		rm -rf $(ECO3_SRC).new; \
	else \
		rm -rf $(ECO3_SRC) && mv $(ECO3_SRC).new $(ECO3_SRC); \
	fi

# The flow on ECO 3's RTL, in a work folder of its own, with the same scripts,
# floorplan and settings as release 1.0.1's run
ECO3_WORK = $(ECO3_DIR)/flow
ECO3_BASE = $(ECO3_WORK)/results/asap7/raiatea_npu/base
ECO3_RESULTS = $(ECO3_WORK)/results/asap7/raiatea_npu/spares
ECO3_DB = $(ECO3_RESULTS)/6_final.odb
# Up to three ECO rounds, each judged by the extraction of the one before. A
# round stops the stage once its own extraction is clean.
ECO3_ROUNDS ?= 3
ECO3_FLOW = $(MAKE) --no-print-directory FLOW_WORK=$(ECO3_WORK) NPU_RTL='$(abspath $(ECO3_SRC))/rtl/*.v' \
	ECO_ROUNDS=$(ECO3_ROUNDS)

.PHONY: eco3-place eco3-place-detail eco3-final eco3
eco3-place: eco3-source
	$(ECO3_FLOW) place

eco3-place-detail: eco3-source
	$(ECO3_FLOW) place-detail

eco3-final: eco3-source
	$(ECO3_FLOW) final

# Spare cells on the routed database, as in release 1.2
eco3: eco3-final
	$(ECO3_FLOW) spares-stage SPARES_FROM=$(abspath $(ECO3_BASE)) SPARES_FROM_STAMP=final

# The project's own scripts on release 1.4's database. Its scan chains are
# the ones that this run stitched.
.PHONY: eco3-scripts
eco3-scripts:
	@status=0; \
	$(MAKE) --no-print-directory reset-xcheck RESET_RTL=$(ECO3_SRC)/rtl RESET_OUT=build/reset_xcheck_eco3 || status=1; \
	$(MAKE) --no-print-directory scan-shift check-vt check-floorplan SCAN_DB=$(ECO3_DB) \
		SCAN_ORDER=$(abspath $(ECO3_BASE))/scan_chains_cts.txt VT_DB=$(ECO3_DB) LEGAL_DB=$(ECO3_DB) || status=1; \
	$(MAKE) --no-print-directory scan-shift-timing SHIFT_RESULTS=$(ECO3_RESULTS) \
		SHIFT_TIMING_DIR=build/scan_shift_timing_eco3 || status=1; \
	$(MAKE) --no-print-directory clock-report FLOW_WORK=$(ECO3_WORK) || status=1; \
	$(MAKE) --no-print-directory spares-reach SPARES_REACH_DB=$(ECO3_DB) SPARES_REACH_DIR=build/eco3_reach || status=1; \
	exit $$status

# Picture of release 1.4's placed cells by unit, with its spare clusters
.PHONY: eco3-picture
eco3-picture:
	python3 scripts/layout_units.py $(ECO3_RESULTS)/6_final.def runs/layout_units.png

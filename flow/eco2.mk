# ECO 2: CNT_CLR acts once, WDROP clears at the ring node, CONFIG[7:4] gives
# the metal revision. A metal-only change on release 1.2's routed database.

ECO2_DIR ?= build/eco2
ECO2_SRC = $(ECO2_DIR)/src
ECO2_SYNTH_WORK = $(ECO2_DIR)/flow
ECO2_PATCHES = $(ECO1_PATCHES) eco/eco2_rtl.patch $(wildcard eco/eco2_tb.patch)
ECO2_NETLIST = $(ECO2_SYNTH_WORK)/results/asap7/raiatea_npu/base/1_2_yosys.v

# ECO 1's patches and then ECO 2's, on a copy of the frozen RTL and testbench
.PHONY: eco2-source eco2-synth
eco2-source:
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb $(ECO2_SRC)/
	for p in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SRC) < $$p || exit 1; done

# ECO 2's RTL synthesized as the flow does, for sign-off's equivalence
eco2-synth: eco2-source
	$(MAKE) --no-print-directory netlist FLOW_WORK=$(ECO2_SYNTH_WORK) NPU_RTL='$(abspath $(ECO2_SRC))/rtl/*.v'

ECO2_RESULTS = $(FLOW_WORK)/results/asap7/raiatea_npu/eco2
ECO2_LOGS = $(FLOW_WORK)/logs/asap7/raiatea_npu/eco2
ECO2_REPORTS = $(FLOW_WORK)/reports/asap7/raiatea_npu/eco2
ECO2_DB = $(ECO2_RESULTS)/6_final.odb
ECO2_INPUTS = flow/eco2.tcl flow/eco2_route.py flow/eco2_wires.py flow/spares_recipe.tcl
ECO2_ORFS = $(ORFS) FLOW_VARIANT=eco2 NUM_CORES=$(ROUTE_CORES) NPU_SPARES_RECIPE=$(abspath flow/spares_recipe.tcl)
ECO2_START = rm -rf $(ECO2_RESULTS) $(ECO2_LOGS) $(ECO2_REPORTS) && mkdir -p $(ECO2_RESULTS) && \
	cp $(SPARES_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_eco2_start.odb && \
	cp $(SPARES_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_eco2_start.sdc

# The mapping alone: each change, its spare cells, cluster and distance, and
# the nets to route
.PHONY: eco2 eco2-plan
ECO2_PLAN_RESULTS = $(FLOW_WORK)/results/asap7/raiatea_npu/eco2_plan
eco2-plan: spares
	rm -rf $(ECO2_PLAN_RESULTS) && mkdir -p $(ECO2_PLAN_RESULTS)
	cp $(SPARES_RESULTS)/6_final.odb $(ECO2_PLAN_RESULTS)/6_eco2_start.odb
	cp $(SPARES_RESULTS)/6_final.sdc $(ECO2_PLAN_RESULTS)/6_eco2_start.sdc
	$(ORFS) FLOW_VARIANT=eco2_plan NPU_SPARES_RECIPE=$(abspath flow/spares_recipe.tcl) run \
		RUN_SCRIPT=$(abspath flow/eco2.tcl) RUN_LOG_NAME_STEM=6_eco2_plan ECO2_PLAN_ONLY=1
	@grep "ECO2 PLAN" $(FLOW_WORK)/logs/asap7/raiatea_npu/eco2_plan/6_eco2_plan.log

# Equivalence of the edited database before routing: with ECO 2's netlist it
# must pass, and with ECO 1's (release 1.2's function) it must fail.
ECO1_NETLIST = $(ECO1_SYNTH_WORK)/results/asap7/raiatea_npu/base/1_2_yosys.v
ECO2_EQUIV_DIR ?= build/eco2_equiv
equiv_status = python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['checks']['equiv']['status'])" $(1)/report.json

.PHONY: eco2-equiv
eco2-equiv:
	@mkdir -p $(ECO2_EQUIV_DIR)
	@signoff run signoff/raiatea_npu_eco2.toml --only equiv -j 2 -D odb=$(ECO2_RESULTS)/6_eco2_edit.odb \
		--out $(ECO2_EQUIV_DIR)/eco2 > $(ECO2_EQUIV_DIR)/eco2.log 2>&1 & new=$$!; \
	signoff run signoff/raiatea_npu_eco2.toml --only equiv -j 2 -D odb=$(ECO2_RESULTS)/6_eco2_edit.odb \
		-D synth=$(ECO1_NETLIST) --out $(ECO2_EQUIV_DIR)/eco1 > $(ECO2_EQUIV_DIR)/eco1.log 2>&1; \
	wait $$new; \
	new=$$($(call equiv_status,$(ECO2_EQUIV_DIR)/eco2)) && old=$$($(call equiv_status,$(ECO2_EQUIV_DIR)/eco1)) || exit 1; \
	echo "ECO2 EQUIV: edited database against ECO 2's netlist: $$new; against ECO 1's netlist: $$old (must fail)"; \
	[ "$$new" = pass ] && [ "$$old" = fail ]

ECO2_STEPS = $(ECO2_START) && \
	$(ECO2_ORFS) run RUN_SCRIPT=$(abspath flow/eco2.tcl) RUN_LOG_NAME_STEM=6_eco2 && \
	grep -q "ECO2 EDIT DONE" $(ECO2_LOGS)/6_eco2.log && \
	$(MAKE) --no-print-directory eco2-equiv && \
	$(ECO2_ORFS) run RUN_SCRIPT=$(abspath flow/eco2_route.py) RUN_LOG_NAME_STEM=6_eco2_route && \
	grep -q "ECO2 ROUTE DONE" $(ECO2_LOGS)/6_eco2_route.log && \
	$(ECO2_ORFS) run RUN_SCRIPT=$(abspath flow/eco2_wires.py) RUN_LOG_NAME_STEM=6_eco2_wires && \
	grep -q "ECO2 WIRES DONE" $(ECO2_LOGS)/6_eco2_wires.log && \
	$(ECO2_ORFS) run RUN_SCRIPT=$(abspath flow/eco2_route.py) RUN_LOG_NAME_STEM=6_eco2_check ECO2_ROUTE_STEP=check && \
	grep "ECO2 ROUTE CHECK" $(ECO2_LOGS)/6_eco2_check.log && \
	grep -q "ECO2 ROUTE CHECK PASS" $(ECO2_LOGS)/6_eco2_check.log && \
	$(ECO2_ORFS) do-finish do-gds

eco2: spares eco2-synth eco-synth
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$( { cat $(FLOW_STAMPS)/spares.sha; sha256sum $(ECO2_INPUTS) $(ECO2_NETLIST) $(ECO1_NETLIST); \
		echo '$(ROUTE_CORES)'; } | sha256sum | cut -d ' ' -f 1 ) && \
	if [ -f $(ECO2_RESULTS)/6_final.gds ] && [ "$$hash" = "$$(cat $(FLOW_STAMPS)/eco2.sha 2>/dev/null)" ]; then \
		echo "eco2: up to date"; \
	else \
		rm -f $(FLOW_STAMPS)/eco2.sha && \
		$(ECO2_STEPS) && \
		echo "$$hash" > $(FLOW_STAMPS)/eco2.sha; \
	fi

# The project's own scripts on ECO 2's database. The chains are release
# 1.0.1's, since no flop was added and the spare flops stay outside them.
.PHONY: eco2-scripts
eco2-scripts:
	@status=0; \
	$(MAKE) --no-print-directory reset-xcheck RESET_RTL=$(ECO2_SRC)/rtl RESET_OUT=build/reset_xcheck_eco2 || status=1; \
	$(MAKE) --no-print-directory scan-shift check-vt check-floorplan SCAN_DB=$(ECO2_DB) \
		SCAN_ORDER=$(abspath $(FLOW_RESULTS))/scan_chains_cts.txt VT_DB=$(ECO2_DB) LEGAL_DB=$(ECO2_DB) || status=1; \
	$(MAKE) --no-print-directory scan-shift-timing SHIFT_RESULTS=$(ECO2_RESULTS) \
		SHIFT_TIMING_DIR=build/scan_shift_timing_eco2 || status=1; \
	$(MAKE) --no-print-directory spares-reach SPARES_REACH_DB=$(ECO2_DB) SPARES_REACH_DIR=build/eco2_reach \
		SPARES_REACH_USED=$(ECO2_RESULTS)/6_eco2_spares.txt || status=1; \
	exit $$status

# Picture of ECO 2's changed area on its final DEF. The spare cells found in
# use are compared with the stage's list when there is one.
.PHONY: eco2-picture
eco2-picture:
	python3 scripts/eco2_picture.py $(ECO2_RESULTS)/6_final.def $(ECO2_RESULTS)/6_eco2_nets.txt runs/eco2.png \
		$(wildcard $(ECO2_RESULTS)/6_eco2_spares.txt)

# ECO 2's testbench on release 1.2's RTL (ECO 1's patches alone), each test of
# ECO 2 in a run of its own. Verilator builds the bench with the options of
# sign-off's bench, the project's SRAM models and the kit's clock-gate cell.
# The target passes only if every one of those tests fails there. With
# ECO2_OLD_PATCHES set to ECO 2's own list it must fail instead.
ECO2_OLD_DIR ?= build/eco2_old
ECO2_OLD_PATCHES ?= $(ECO1_PATCHES) eco/eco2_tb.patch
ECO2_OLD_LABEL ?= release 1.2's RTL
ECO2_TESTS = eco2_clear_once eco2_clear_ecc eco2_clear_frame eco2_clear_frame_err eco2_two_write \
	eco2_back_to_back eco2_drop eco2_ring_reset eco2_core_reset eco2_bist eco2_config
ECO2_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: eco2-bench-old
eco2-bench-old:
	rm -rf $(ECO2_OLD_DIR)
	mkdir -p $(ECO2_OLD_DIR)/src
	cp -r rtl tb $(ECO2_OLD_DIR)/src/
	for p in $(ECO2_OLD_PATCHES); do patch -s -p1 -d $(ECO2_OLD_DIR)/src < $$p || exit 1; done
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		-Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
		-DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
		--output-groups 4 --output-split-cfuncs 1000 -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
		--Mdir $(ECO2_OLD_DIR)/obj -o bench --top-module raiatea_npu_tb \
		tb/models/*.v $(ECO2_CELL_MODELS) $(ECO2_OLD_DIR)/src/rtl/*.v \
		$(ECO2_OLD_DIR)/src/tb/ring_master.sv $(ECO2_OLD_DIR)/src/tb/raiatea_npu_tb.sv \
		> $(ECO2_OLD_DIR)/build.log 2>&1 || { tail -20 $(ECO2_OLD_DIR)/build.log; exit 1; }
	@status=0; \
	for test in $(ECO2_TESTS); do \
		log=$(ECO2_OLD_DIR)/$$test.log; \
		$(ECO2_OLD_DIR)/obj/bench +verilator+seed+1 +test=$$test +period_ns=1.111 > $$log 2>&1; \
		code=$$?; \
		if [ $$code -eq 0 ] && ! grep -qE "BENCH FAIL|%Error|Assertion failed" $$log \
			&& [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)" = "BENCH PASS" ]; then \
			echo "$$test: PASS on $(ECO2_OLD_LABEL), so it does not tell the releases apart"; \
			status=1; \
		else \
			echo "$$test: FAIL on $(ECO2_OLD_LABEL) ($$(grep -E '^BENCH FAIL [^ ]*: [0-9]+ errors' $$log | sed 's/.*: //')), first: $$(grep -m 1 -E 'BENCH FAIL|%Error|Assertion failed' $$log || echo "exit $$code")"; \
		fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "ECO2_BENCH_OLD PASS: every test of ECO 2 fails on $(ECO2_OLD_LABEL)"; \
	else echo "ECO2_BENCH_OLD FAIL"; fi; \
	exit $$status

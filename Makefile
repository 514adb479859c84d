# raiatea_npu

.DEFAULT_GOAL := signoff

# ---------------------------------------------------------------------------
# Implementation flow (OpenROAD-flow-scripts, asap7)
#
# Each stage saves its database under FLOW_WORK and is redone only when the
# content of its inputs changes: a stage's stamp hashes its own inputs, the
# settings and the stamp of the stage before it.

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/flow
FLOW_CONFIG ?= flow/config.mk
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/raiatea_npu/base
FLOW_STAMPS = $(FLOW_WORK)/stamps

# The platform overwrites DONT_USE_CELLS, so it goes on ORFS's command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
NPU_RTL ?= $(CURDIR)/rtl/*.v

ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(FLOW_WORK)) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' NPU_RTL='$(NPU_RTL)' \
	$(if $(NPU_CELL_AREA),NPU_CELL_AREA=$(NPU_CELL_AREA))

NETLIST_INPUTS = $(wildcard $(NPU_RTL)) $(FLOW_CONFIG)
NETLIST_SETTINGS = $(FLOW_DONT_USE) $(NPU_RTL)
SYNTH_INPUTS = constraints/raiatea_npu_flow.sdc constraints/raiatea_npu_common.sdc
FLOORPLAN_INPUTS = flow/floorplan.mk flow/closure.mk flow/outline.tcl flow/geometry.tcl \
	flow/floorplan.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/pdn.tcl
FLOORPLAN_SETTINGS = $(NPU_CELL_AREA)
PLACE_INPUTS = flow/scan_stitch.tcl
CTS_INPUTS = flow/pre_cts.tcl flow/post_cts.tcl flow/scan_order.tcl
ECO_INPUTS = flow/eco.tcl
FINAL_INPUTS = flow/final_report.tcl

# $(1) stage, $(2) stage before, $(3) inputs, $(4) command, $(5) database it
# leaves, $(6) settings from make's command line
define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$( { cat $(if $(2),$(FLOW_STAMPS)/$(2).sha) /dev/null; sha256sum /dev/null $(3); \
		echo '$(6)'; } | sha256sum | cut -d ' ' -f 1 ) && \
	if [ -f $(FLOW_RESULTS)/$(5) ] && [ "$$hash" = "$$(cat $(FLOW_STAMPS)/$(1).sha 2>/dev/null)" ]; then \
		echo "$(1): up to date"; \
	else \
		rm -f $(FLOW_STAMPS)/$(1).sha && \
		$(4) && \
		echo "$$hash" > $(FLOW_STAMPS)/$(1).sha; \
	fi
endef

# Yosys does not read the SDC (the clock period for ABC is set in the
# configuration), so a change of constraints redoes only the database step.
.PHONY: netlist synth floorplan place place-detail cts route eco final
netlist:
	$(call flow_stage,netlist,,$(NETLIST_INPUTS),$(ORFS) do-yosys-canonicalize do-yosys,1_2_yosys.v,$(NETLIST_SETTINGS))

synth: netlist
	$(call flow_stage,synth,netlist,$(SYNTH_INPUTS),cp $(abspath constraints/raiatea_npu_flow.sdc) $(FLOW_RESULTS)/1_2_yosys.sdc \
		&& $(ORFS) do-1_synth,1_synth.odb)

# The macros are placed by the floorplan hook (flow/macro_place.tcl), each
# shifted onto the routing tracks of its pin layer, so the stock macro
# placement step is skipped.
FLOORPLAN_STEPS = $(ORFS) do-2_1_floorplan && \
	cp $(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_RESULTS)/2_2_floorplan_macro.odb && \
	$(ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

floorplan: synth
	$(call flow_stage,floorplan,synth,$(FLOORPLAN_INPUTS),$(FLOORPLAN_STEPS),2_floorplan.odb,$(FLOORPLAN_SETTINGS))

# Global placement counts as done only once check-placed passes on it.
place: floorplan
	$(call flow_stage,place,floorplan,$(PLACE_INPUTS),$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
		&& $(MAKE) --no-print-directory check-placed,3_3_place_gp.odb)

place-detail: place
	$(call flow_stage,place-detail,place,,$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,3_place.odb)

cts: place-detail
	$(call flow_stage,cts,place-detail,$(CTS_INPUTS),$(ORFS) do-cts,4_cts.odb)

# Routing takes most of the run, so it and the last stages get more threads,
# again a fixed count. The flow's repair at global routing is skipped. In run
# route-3 it stalled at -30 ps on 1,499 endpoints, most of them the test-mode
# reset bypass that the flow's SDC now leaves out. In run route-4 setup was
# then repaired at once, but hold repair took 170 passes and 70 minutes to go
# from -28 to -1.4 ps, each pass routing its changes again, and was stopped.
# The ECO stage repairs slew, setup and hold on the routed database with
# extracted parasitics instead.
ROUTE_CORES ?= 14
ROUTE_SETTINGS = $(ROUTE_CORES) skip-global-route-repair

route: cts
	$(call flow_stage,route,cts,,$(ORFS) NUM_CORES=$(ROUTE_CORES) SKIP_INCREMENTAL_REPAIR=1 do-route,5_3_fillcell.odb,$(ROUTE_SETTINGS))

# ECO rounds on the routed 5_3_fillcell.odb, each in a fresh session, until
# one's extraction is clean or ECO_ROUNDS have run. The last round's database
# becomes 5_route.odb, which the last stage reads (flow/eco.tcl).
# A round whose detailed routing stops on a pin without access (DRT-1231) is
# run again, at most twice, with the nets of the pins named so far routed
# again as well. flow/eco.tcl routes again the nets that caused it in runs
# closure-3 and release-2, so a retry is a warning, and the round's report
# counts it.
# One round is the default: a round takes 45 to 90 minutes on 14 threads
# (run closure-1), and one round with the keep-out split of flow/eco.tcl is
# what a whole flow, sign-off and release run can hold within a working
# session. 'make eco ECO_ROUNDS=N' runs up to N.
ECO_ROUNDS ?= 1
ECO_LOG = $(FLOW_WORK)/logs/asap7/raiatea_npu/base/5_4_eco_$$round.log
ECO_PINS = $(FLOW_RESULTS)/5_4_eco_$${round}_pins.txt
ECO_STEPS = rm -f $(FLOW_RESULTS)/5_4_eco_*.odb $(FLOW_RESULTS)/5_4_eco_*_pins.txt && \
	for round in $$(seq $(ECO_ROUNDS)); do \
		for attempt in 1 2 3; do \
			$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(abspath flow/eco.tcl) ECO_ROUND=$$round \
				RUN_LOG_NAME_STEM=5_4_eco_$$round && grep -q "ECO DONE" $(ECO_LOG) && break; \
			grep -q "DRT-1231" $(ECO_LOG) && [ $$attempt -lt 3 ] || exit 1; \
			cp $(ECO_LOG) $(FLOW_WORK)/logs/asap7/raiatea_npu/base/5_4_eco_$${round}_attempt$$attempt.log; \
			sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(ECO_LOG) >> $(ECO_PINS); \
			echo "WARNING: ECO round $$round, attempt $$attempt stopped on DRT-1231 at $$(tail -1 $(ECO_PINS)); running it again"; \
		done; \
		last=$$round; \
		if grep -q "ECO CLEAN" $(ECO_LOG); then break; fi; \
	done && cp $(FLOW_RESULTS)/5_4_eco_$$last.odb $(FLOW_RESULTS)/5_route.odb

eco: route
	$(call flow_stage,eco,route,$(ECO_INPUTS),$(ECO_STEPS),5_route.odb,$(ROUTE_CORES) $(ECO_ROUNDS))

final: eco
	$(call flow_stage,final,eco,$(FINAL_INPUTS),$(ORFS) NUM_CORES=$(ROUTE_CORES) do-finish do-gds,6_final.gds,$(ROUTE_CORES))

# Checks on the placed database. The floorplan check needs legal placement:
# global placement can leave repair buffers in the keep-out until the
# detailed placer moves them out. LEGAL_DB may also name a routed database,
# for the floorplan check and its fault test alike.
PLACED_DB ?= $(FLOW_RESULTS)/3_3_place_gp.odb
LEGAL_DB ?= $(FLOW_RESULTS)/3_place.odb

.PHONY: check-placed check-floorplan check-floorplan-test check-placed-test
check-placed:
	$(ORFS) run RUN_SCRIPT=$(abspath flow/check_placed.tcl) RUN_LOG_NAME_STEM=3_check_placed \
		PLACED_DB=$(abspath $(PLACED_DB))

check-floorplan:
	env PLACED_DB=$(LEGAL_DB) FLOW_CONFIG=$(FLOW_CONFIG) $(if $(NPU_CELL_AREA),NPU_CELL_AREA=$(NPU_CELL_AREA)) \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan-test:
	tests/flow/check_floorplan_faults.sh $(LEGAL_DB)

check-placed-test:
	tests/flow/check_placed_faults.sh $(abspath $(PLACED_DB)) FLOW_WORK=$(FLOW_WORK) NPU_RTL='$(NPU_RTL)'

# Size record and sign-off supply sources
.PHONY: module-cells bump-sources
module-cells:
	$(ORFS) run-yosys RUN_YOSYS_ARGS="-c $(abspath flow/module_cells.tcl)"

bump-sources:
	$(ORFS) run RUN_SCRIPT=$(abspath flow/bump_sources.tcl) RUN_LOG_NAME_STEM=bump_sources \
		PLACED_DB=$(abspath $(PLACED_DB)) SOURCES_FILE=$(abspath $(FLOW_RESULTS))/bump_sources.toml

# ---------------------------------------------------------------------------
# Checks, sign-off and the test command

FINAL_DB = $(FLOW_RESULTS)/6_final.odb

.PHONY: keepout-detours keepout-detours-test ci cases views layout-units reset-xcheck scan-shift scan-shift-test scan-shift-timing scan-shift-timing-test check-vt check-vt-test clock-report signoff
ci:
	scripts/ci.sh

cases:
	python3 model/cases.py --lanes 3 --out tests/cases

views:
	python3 scripts/macro_views.py build/views

layout-units:
	python3 scripts/layout_units.py $(FLOW_RESULTS)/6_final.def runs/layout_units.png

reset-xcheck:
	scripts/reset_xcheck.sh

scan-shift:
	scripts/scan_shift.sh $(or $(SCAN_DB),$(LEGAL_DB))

scan-shift-test:
	scripts/scan_shift.sh --self-test $(or $(SCAN_DB),$(LEGAL_DB))

# Shift timing of the registers that the timer leaves without a clock in
# scan_shift (the BIST clock gate, held shut by its enable although its test
# enable is at 1), on the routed netlist and parasitics with the clock-gate
# copies of the sequential Liberty, one session a corner
SHIFT_TIMING_DIR ?= build/scan_shift_timing
SHIFT_RESULTS ?= $(ECO3_RESULTS)
shift_timing = libs_ss=$$($(call icg_libs,$(call handoff_check_libs,ss))) && \
	libs_tt=$$($(call icg_libs,$(call handoff_check_libs,tt))) && \
	libs_ff=$$($(call icg_libs,$(call handoff_check_libs,ff))) && \
	env SHIFT_THREADS=2 SHIFT_NETLIST=$(SHIFT_RESULTS)/6_final.v SHIFT_SPEF=$(SHIFT_RESULTS)/6_final.spef \
	SHIFT_LEFS='$(call flow_setting,TECH_LEF) $(call flow_setting,SC_LEF) $(call flow_setting,ADDITIONAL_LEFS)' \
	SHIFT_LIBS_SS="$$libs_ss" SHIFT_LIBS_TT="$$libs_tt" SHIFT_LIBS_FF="$$libs_ff" \
	python3 scripts/scan_shift_timing.py

scan-shift-timing: views
	@$(shift_timing) $(SHIFT_TIMING_DIR)

# Each fault must fail: the gates left shut, and 60 ps more hold uncertainty.
scan-shift-timing-test: views
	@status=0; \
	for fault in shut hold; do \
		if $(shift_timing) $(SHIFT_TIMING_DIR)_$$fault --fault $$fault > /dev/null; then \
			echo "scan-shift-timing-test: fault $$fault passed the check"; status=1; \
		else \
			grep -E "^(FAIL|    [^ ])" $(SHIFT_TIMING_DIR)_$$fault/report.txt | head -4; \
			echo "scan-shift-timing-test: fault $$fault failed the check, as it must"; \
		fi; \
	done; \
	exit $$status

check-vt:
	env PLACED_DB=$(or $(VT_DB),$(LEGAL_DB)) openroad -no_init -no_splash -exit scripts/check_vt.tcl

check-vt-test:
	tests/flow/check_vt_faults.sh $(or $(VT_DB),$(LEGAL_DB))

clock-report:
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/clock_report.tcl) RUN_LOG_NAME_STEM=clock_report \
		CLOCK_DB=$(abspath $(FLOW_RESULTS)/4_cts.odb)

# Paths round the keep-out twice: setup at SS and hold at FF through each
# chain's far buffer, from release 1.4's final database
DETOUR_RESULTS ?= $(ECO3_RESULTS)
DETOUR_DB ?= $(DETOUR_RESULTS)/6_final.odb
DETOUR_DIR ?= build/keepout_detours
keepout-detours:
	@mkdir -p $(DETOUR_DIR)
	env DETOUR_DB=$(DETOUR_DB) DETOUR_SPEF=$(DETOUR_RESULTS)/6_final.spef DETOUR_SDC=constraints/raiatea_npu_func.sdc \
		DETOUR_LIBS='$(call handoff_libs,ss)' DETOUR_SIDE=max DETOUR_OUT=$(DETOUR_DIR)/setup_ss.tsv \
		openroad -no_init -no_splash -threads 2 -exit scripts/keepout_detours.tcl > $(DETOUR_DIR)/setup_ss.log 2>&1
	env DETOUR_DB=$(DETOUR_DB) DETOUR_SPEF=$(DETOUR_RESULTS)/6_final.spef DETOUR_SDC=constraints/raiatea_npu_func.sdc \
		DETOUR_LIBS='$(call handoff_libs,ff)' DETOUR_SIDE=min DETOUR_OUT=$(DETOUR_DIR)/hold_ff.tsv \
		openroad -no_init -no_splash -threads 2 -exit scripts/keepout_detours.tcl > $(DETOUR_DIR)/hold_ff.log 2>&1
	@grep -h "DETOURS DONE" $(DETOUR_DIR)/setup_ss.log $(DETOUR_DIR)/hold_ff.log
	@cat $(DETOUR_DIR)/setup_ss.tsv $(DETOUR_DIR)/hold_ff.tsv

keepout-detours-test:
	env DETOUR_LIBS='$(call handoff_libs,ss)' tests/flow/keepout_detours_fault.sh $(DETOUR_DB) $(DETOUR_RESULTS)/6_final.spef

# The whole sign-off of release 1.4: the flow on ECO 3's RTL to GDS, the spare
# cells on its routed database, the views, the sign-off run and the project's
# own scripts on the final database, side by side. Releases 1.0.1 to 1.3 were
# built by the targets final, eco1, spares and eco2, which are no longer part
# of it (their last build was at commit ec10f00, run release-6).
signoff: eco3 views
	$(MAKE) --no-print-directory -j 4 handoff-views
	$(MAKE) --no-print-directory eco3-scripts > build/eco3_scripts.log 2>&1 & scripts=$$!; \
	signoff run signoff/raiatea_npu_eco3.toml -j 8; \
	status=$$?; \
	wait $$scripts || status=1; \
	cat build/eco3_scripts.log; \
	exit $$status

include flow/eco1.mk
include flow/eco2.mk
include flow/eco3.mk
include flow/eco3_bench.mk
include flow/spares.mk
include flow/spares_checks.mk
include flow/spares_picture.mk
include flow/virus.mk
include flow/handoff.mk

# Hand-off views of raiatea_npu for the die top

HANDOFF_DIR ?= build/handoff
HANDOFF_CHECK_DIR ?= build/handoff_check
HANDOFF_THREADS ?= 2

# Sources: release 1.4 hands off its database with spare cells.
# HANDOFF_RESULTS=$(ECO2_RESULTS) gives release 1.3's views,
# HANDOFF_RESULTS=$(SPARES_RESULTS) release 1.2's,
# HANDOFF_RESULTS=$(ECO1_RESULTS) release 1.1's, and
# HANDOFF_RESULTS=$(FLOW_RESULTS) release 1.0.1's.
HANDOFF_RESULTS ?= $(ECO3_RESULTS)
HANDOFF_DB ?= $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_SPEF ?= $(HANDOFF_RESULTS)/6_final.spef
HANDOFF_NETLIST ?= $(HANDOFF_RESULTS)/6_final.v
HANDOFF_GDS ?= $(HANDOFF_RESULTS)/6_final.gds

HANDOFF_SDC = constraints/raiatea_npu_func.sdc
HANDOFF_MODES = func scan_shift mbist
HANDOFF_CORNERS = ss tt ff

# Timing models by mode and corner. The functional ones keep release 1.0.1's
# names (raiatea_npu_ss.lib), the test modes' carry the mode
# (raiatea_npu_scan_shift_ss.lib).
HANDOFF_MODEL_MODES ?= $(HANDOFF_MODES)
handoff_model = $(HANDOFF_DIR)/raiatea_npu_$(if $(filter-out func,$(1)),$(1)_)$(2)
HANDOFF_LIBERTY = $(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(call handoff_model,$(mode),$(corner)).lib $(call handoff_model,$(mode),$(corner))_early.lib))
HANDOFF_VIEWS = $(HANDOFF_DIR)/raiatea_npu.gds \
	$(HANDOFF_DIR)/raiatea_npu.v $(HANDOFF_DIR)/raiatea_npu_physical.v \
	$(HANDOFF_DIR)/raiatea_npu.lef $(HANDOFF_LIBERTY) \
	$(HANDOFF_DIR)/raiatea_npu_slow.spef $(HANDOFF_DIR)/raiatea_npu_fast.spef \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/raiatea_npu_$(mode).sdc)

# Platform settings as ORFS resolves them for this design
flow_setting = $(or $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p'),$(error ORFS gives no $(1)))
handoff_corner_ss = SS
handoff_corner_tt = TT
handoff_corner_ff = FF
handoff_lib_setting_ss = WC_NLDM_LIB_FILES
handoff_lib_setting_tt = TC_NLDM_LIB_FILES
handoff_lib_setting_ff = BC_NLDM_LIB_FILES

# The SRAMs have typical views only, and the same views are read at every
# corner, as in the flow and in sign-off.
handoff_libs = $(call flow_setting,$(handoff_lib_setting_$(1))) $(call flow_setting,ADDITIONAL_LIBS)

.PHONY: handoff handoff-views handoff-power handoff-check handoff-check-test handoff-abstract-check handoff-sdc-check handoff-update
handoff: handoff-views handoff-power

handoff-views: $(HANDOFF_VIEWS)


# Layout and netlists
$(HANDOFF_DIR)/raiatea_npu.gds: $(HANDOFF_GDS)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/raiatea_npu.v: $(HANDOFF_NETLIST)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# The abstract opens the keep-out and the bump landings, which follow from
# the floorplan's geometry and its bump offset.
HANDOFF_BUMP_OFFSET = $(shell sed -n 's/^export NPU_BUMP_OFFSET = //p' flow/floorplan.mk)

$(HANDOFF_DIR)/raiatea_npu.lef $(HANDOFF_DIR)/raiatea_npu_physical.v &: $(HANDOFF_DB) flow/handoff_abstract.tcl \
		flow/geometry.tcl flow/floorplan.mk
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "handoff: abstract and physical netlist"
	@env HANDOFF_DB=$(HANDOFF_DB) HANDOFF_LEF=$(HANDOFF_DIR)/raiatea_npu.lef \
		HANDOFF_BUMP_OFFSET='$(HANDOFF_BUMP_OFFSET)' \
		HANDOFF_PHYSICAL_NETLIST=$(HANDOFF_DIR)/raiatea_npu_physical.v \
		openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff_abstract.tcl \
		> $(HANDOFF_DIR)/logs/abstract.log 2>&1 \
		&& grep -q "HANDOFF ABSTRACT written" $(HANDOFF_DIR)/logs/abstract.log \
		|| { rm -f $(HANDOFF_DIR)/raiatea_npu.lef $(HANDOFF_DIR)/raiatea_npu_physical.v; \
			tail -20 $(HANDOFF_DIR)/logs/abstract.log; exit 1; }

# Timing models, late (max) and early (min), one openroad session a mode and
# corner. The test modes read the clock-gate copies of the sequential Liberty
# described below, as sign-off does, so that the registers behind the gates
# that their case analysis holds open get arcs. The functional models are
# written from the kit's libraries as delivered, as in release 1.0.1.
handoff_model_libs = $(if $(filter func,$(1)),$(call handoff_libs,$(2)),$$($(call icg_libs,$(call handoff_libs,$(2)))))

define handoff_model_rule
$(call handoff_model,$(1),$(2)).lib $(call handoff_model,$(1),$(2))_early.lib &: $(HANDOFF_DB) $(HANDOFF_SPEF) \
		constraints/raiatea_npu_$(1).sdc constraints/raiatea_npu_common.sdc flow/handoff_model.tcl \
		$(if $(filter-out func,$(1)),flow/icg_liberty.py)
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "handoff: $(1) $(handoff_corner_$(2)) models"
	@libs="$$(call handoff_model_libs,$(1),$(2))" && \
		env HANDOFF_MODE=$(1) HANDOFF_CORNER=$(handoff_corner_$(2)) HANDOFF_LIBS="$$$$libs" \
		HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_SDC=constraints/raiatea_npu_$(1).sdc \
		HANDOFF_LIB=$(call handoff_model,$(1),$(2)).lib HANDOFF_LIB_EARLY=$(call handoff_model,$(1),$(2))_early.lib \
		openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff_model.tcl \
		> $(HANDOFF_DIR)/logs/model_$(if $(filter-out func,$(1)),$(1)_)$(2).log 2>&1 \
		&& grep -q "HANDOFF MODEL .* written" $(HANDOFF_DIR)/logs/model_$(if $(filter-out func,$(1)),$(1)_)$(2).log \
		|| { rm -f $(call handoff_model,$(1),$(2)).lib $(call handoff_model,$(1),$(2))_early.lib; \
			tail -20 $(HANDOFF_DIR)/logs/model_$(if $(filter-out func,$(1)),$(1)_)$(2).log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model_rule,$(mode),$(corner)))))

# Parasitics
# ASAP7 has one RC rule set, so the slow and the fast file are the same
# extraction. Both are given so that the top's corner setup stays regular.
$(HANDOFF_DIR)/raiatea_npu_slow.spef $(HANDOFF_DIR)/raiatea_npu_fast.spef: $(HANDOFF_SPEF)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Constraints by mode
HANDOFF_SDC_WORK ?= build/handoff_sdc

# With the kit's sequential Liberty, OpenSTA passes no rising edge through a
# clock gate whose ENA or SE is held at 1, so the registers behind it are
# untimed in scan_shift and mbist. The SDCs and their check read run-time
# copies without the condition on that arc, as sign-off does. Every other
# library is read as delivered.
HANDOFF_ICG_LIBERTY ?= build/handoff_liberty
icg_libs = python3 flow/icg_liberty.py $(HANDOFF_ICG_LIBERTY) $(1)

# The budget reference is resolved on the routed block, one openroad session
# a corner, so that the files need nothing from outside the hand-off folder.
$(HANDOFF_DIR)/raiatea_npu_%.sdc: constraints/raiatea_npu_%.sdc constraints/raiatea_npu_common.sdc \
		flow/handoff_sdc.py flow/handoff_sdc.tcl flow/icg_liberty.py $(HANDOFF_DB) $(HANDOFF_SPEF)
	@mkdir -p $(HANDOFF_DIR)
	@libs_ss=$$($(call icg_libs,$(call handoff_libs,ss))) && \
		libs_tt=$$($(call icg_libs,$(call handoff_libs,tt))) && \
		libs_ff=$$($(call icg_libs,$(call handoff_libs,ff))) && \
		env HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_THREADS=$(HANDOFF_THREADS) \
		HANDOFF_LIBS_SS="$$libs_ss" HANDOFF_LIBS_TT="$$libs_tt" HANDOFF_LIBS_FF="$$libs_ff" \
		python3 flow/handoff_sdc.py $< $@ $(HANDOFF_SDC_WORK)

# Power-virus activity and IR maps
# Both come from other steps and are only copied here, with the pictures of
# sign-off's node voltages.
HANDOFF_ACTIVITY ?= build/virus/power_virus
HANDOFF_IR ?= build/signoff/raiatea_npu_eco3/ir

handoff-power:
	@missing=""; \
	activity=$$(ls $(HANDOFF_ACTIVITY).saif $(HANDOFF_ACTIVITY).vcd 2>/dev/null | head -1); \
	[ -n "$$activity" ] || missing="$$missing $(HANDOFF_ACTIVITY).saif (or .vcd, from make virus-activity)"; \
	for net in VDD VSS; do \
		[ -f $(HANDOFF_IR)/$$net.voltage.csv ] || missing="$$missing $(HANDOFF_IR)/$$net.voltage.csv (from a whole sign-off run)"; \
	done; \
	if [ -n "$$missing" ]; then echo "handoff: missing:$$missing"; exit 1; fi; \
	mkdir -p $(HANDOFF_DIR)/ir && \
	cp $$activity $(HANDOFF_DIR)/ && \
	cp $(HANDOFF_IR)/VDD.voltage.csv $(HANDOFF_IR)/VSS.voltage.csv $(HANDOFF_DIR)/ir/ && \
	$(MAKE) --no-print-directory ir-maps IR_DIR=$(HANDOFF_IR) IR_MAP_DIR=$(HANDOFF_DIR)/ir \
		IR_DEF=$(HANDOFF_RESULTS)/6_final.def

# Models against the block, then the abstract against the floorplan.
# HANDOFF_CHECK_VIEWS may name another folder of views, such as a damaged copy.
# Each mode's models are timed against the block under that mode's SDC, the
# test modes with the clock-gate copies, as their models were written.
HANDOFF_CHECK_VIEWS ?= $(HANDOFF_DIR)
# --modes and --corners narrow the check, which then says so in its verdict.
HANDOFF_CHECK_ARGS ?=

handoff-check: $(if $(filter $(HANDOFF_DIR),$(HANDOFF_CHECK_VIEWS)),$(HANDOFF_DIR)/raiatea_npu.lef $(HANDOFF_LIBERTY) $(HANDOFF_DIR)/raiatea_npu.v)
	@status=0; \
	if libs_ss=$$($(call icg_libs,$(call handoff_libs,ss))) && \
		libs_tt=$$($(call icg_libs,$(call handoff_libs,tt))) && \
		libs_ff=$$($(call icg_libs,$(call handoff_libs,ff))); then \
	env HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_SDC=$(HANDOFF_SDC) \
		HANDOFF_SDC_SCAN_SHIFT=constraints/raiatea_npu_scan_shift.sdc HANDOFF_SDC_MBIST=constraints/raiatea_npu_mbist.sdc \
		HANDOFF_TECH_LEF='$(call flow_setting,TECH_LEF)' HANDOFF_THREADS=$(HANDOFF_THREADS) \
		HANDOFF_LIBS_SS='$(call handoff_libs,ss)' HANDOFF_LIBS_TT='$(call handoff_libs,tt)' \
		HANDOFF_LIBS_FF='$(call handoff_libs,ff)' \
		HANDOFF_ICG_LIBS_SS="$$libs_ss" HANDOFF_ICG_LIBS_TT="$$libs_tt" HANDOFF_ICG_LIBS_FF="$$libs_ff" \
		python3 scripts/handoff_check.py $(HANDOFF_CHECK_VIEWS) $(HANDOFF_CHECK_DIR) $(HANDOFF_CHECK_ARGS) || status=1; \
	else status=1; fi; \
	$(MAKE) --no-print-directory handoff-abstract-check HANDOFF_ABSTRACT=$(HANDOFF_CHECK_VIEWS)/raiatea_npu.lef || status=1; \
	exit $$status

# The model check on two wrong views, each of which must fail it: the
# functional SS models given as the scan_shift ones, and the mbist FF models
# with one input's setup arc 5 ps short. Each fault is a copy of the views
# in a folder of its own, checked at its mode and corner only.
HANDOFF_FAULT_DIR ?= $(HANDOFF_CHECK_DIR)_faults

handoff-check-test: $(if $(filter $(HANDOFF_DIR),$(HANDOFF_CHECK_VIEWS)),$(HANDOFF_DIR)/raiatea_npu.lef $(HANDOFF_LIBERTY) $(HANDOFF_DIR)/raiatea_npu.v)
	@status=0; \
	for fault in func_as_scan_shift setup_short; do \
		case $$fault in \
			func_as_scan_shift) scope="--modes scan_shift --corners SS" ;; \
			setup_short) scope="--modes mbist --corners FF" ;; \
		esac; \
		if ! python3 tests/flow/handoff_model_fault.py $$fault $(HANDOFF_CHECK_VIEWS) $(HANDOFF_FAULT_DIR)/$$fault/views; then \
			echo "handoff-check-test: no damaged copy for fault $$fault"; status=1; \
		elif $(MAKE) --no-print-directory handoff-check HANDOFF_CHECK_VIEWS=$(HANDOFF_FAULT_DIR)/$$fault/views \
				HANDOFF_CHECK_DIR=$(HANDOFF_FAULT_DIR)/$$fault HANDOFF_CHECK_ARGS="$$scope" \
				HANDOFF_ABSTRACT_CHECK_DIR=$(HANDOFF_FAULT_DIR)/$$fault/abstract > $(HANDOFF_FAULT_DIR)/$$fault/check.log 2>&1; then \
			echo "handoff-check-test: fault $$fault passed the check"; status=1; \
		elif ! tail -1 $(HANDOFF_FAULT_DIR)/$$fault/report.txt 2>/dev/null | grep -q "^HANDOFF CHECK FAIL" || \
				grep -qE "^FAIL .*(did not finish|does not exist|is not set|unreadable line)" $(HANDOFF_FAULT_DIR)/$$fault/report.txt; then \
			echo "handoff-check-test: fault $$fault stopped elsewhere (see $(HANDOFF_FAULT_DIR)/$$fault/check.log)"; status=1; \
		else \
			grep -E "^(FAIL|    [^ ]|HANDOFF CHECK)" $(HANDOFF_FAULT_DIR)/$$fault/report.txt | head -20; \
			echo "handoff-check-test: fault $$fault failed the check, as it must"; \
		fi; \
	done; \
	exit $$status

# The abstract alone against the floorplan: keep-out opening, obstruction,
# pins and bump landings. HANDOFF_ABSTRACT may name another abstract, such as
# the committed one.
HANDOFF_ABSTRACT ?= $(HANDOFF_DIR)/raiatea_npu.lef
HANDOFF_ABSTRACT_CHECK_DIR ?= build/handoff_abstract_check
# The supply feed points are among the sign-off settings that both
# configurations share.
HANDOFF_SIGNOFF_CONFIG ?= signoff/raiatea_npu_common.toml

handoff-abstract-check: $(filter $(HANDOFF_DIR)/raiatea_npu.lef,$(HANDOFF_ABSTRACT))
	@env HANDOFF_DB=$(HANDOFF_DB) HANDOFF_GEOMETRY=flow/geometry.tcl HANDOFF_BUMP_OFFSET='$(HANDOFF_BUMP_OFFSET)' \
		HANDOFF_TECH_LEF='$(call flow_setting,TECH_LEF)' HANDOFF_THREADS=$(HANDOFF_THREADS) \
		HANDOFF_SIGNOFF_CONFIG=$(HANDOFF_SIGNOFF_CONFIG) \
		python3 scripts/handoff_abstract_check.py $(HANDOFF_ABSTRACT) $(HANDOFF_ABSTRACT_CHECK_DIR)

# Hand-off SDCs against sign-off's own constraints, on the hand-off netlist and
# parasitics with the kit's standard cells and sign-off's SRAM views
HANDOFF_SDC_CHECK_DIR ?= build/handoff_sdc_check
# --modes and --corners narrow the check, which then says so in its verdict.
HANDOFF_SDC_CHECK_ARGS ?=
HANDOFF_SRAM_VIEWS = $(wildcard build/views/*.lib)
# The platform's corner lists hold its own SRAM views as well, which would be
# read first and linked; sign-off's views take their place.
handoff_check_libs = $(filter-out $(call flow_setting,ADDITIONAL_LIBS),$(call flow_setting,$(handoff_lib_setting_$(1)))) \
	$(HANDOFF_SRAM_VIEWS)

handoff-sdc-check: $(if $(filter $(HANDOFF_DIR),$(HANDOFF_CHECK_VIEWS)),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/raiatea_npu_$(mode).sdc) \
		$(HANDOFF_DIR)/raiatea_npu.v $(HANDOFF_DIR)/raiatea_npu_slow.spef)
	@libs_ss=$$($(call icg_libs,$(call handoff_check_libs,ss))) && \
		libs_tt=$$($(call icg_libs,$(call handoff_check_libs,tt))) && \
		libs_ff=$$($(call icg_libs,$(call handoff_check_libs,ff))) && \
		env HANDOFF_THREADS=$(HANDOFF_THREADS) \
		SDC_CHECK_LEFS='$(call flow_setting,TECH_LEF) $(call flow_setting,SC_LEF) $(call flow_setting,ADDITIONAL_LEFS)' \
		SDC_CHECK_LIBS_SS="$$libs_ss" SDC_CHECK_LIBS_TT="$$libs_tt" SDC_CHECK_LIBS_FF="$$libs_ff" \
		python3 scripts/handoff_sdc_check.py $(HANDOFF_CHECK_VIEWS) $(HANDOFF_SDC_CHECK_DIR) $(HANDOFF_SDC_CHECK_ARGS)

# The committed abstract and models, renewed from a hand-off build
handoff-update: $(HANDOFF_DIR)/raiatea_npu.lef $(HANDOFF_LIBERTY)
	@mkdir -p views
	cp $^ views/

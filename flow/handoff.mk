# Hand-off views of raiatea_npu for the die top

HANDOFF_DIR = build/handoff
HANDOFF_CHECK_DIR = build/handoff_check
HANDOFF_THREADS ?= 2

HANDOFF_DB = $(FLOW_RESULTS)/6_final.odb
HANDOFF_SPEF = $(FLOW_RESULTS)/6_final.spef
HANDOFF_SDC = constraints/raiatea_npu_func.sdc
HANDOFF_SDC_INPUTS = $(HANDOFF_SDC) constraints/raiatea_npu_common.sdc
HANDOFF_MODES = func scan_shift mbist
HANDOFF_CORNERS = ss tt ff

HANDOFF_LIBERTY = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/raiatea_npu_$(corner).lib $(HANDOFF_DIR)/raiatea_npu_$(corner)_early.lib)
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

.PHONY: handoff handoff-views handoff-power handoff-check handoff-abstract-check handoff-sdc-check handoff-update
handoff: handoff-views handoff-power

handoff-views: $(HANDOFF_VIEWS)

# Sign-off compares the committed views with these, so they are built first.
signoff: handoff-views

# Layout and netlists
$(HANDOFF_DIR)/raiatea_npu.gds: $(FLOW_RESULTS)/6_final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/raiatea_npu.v: $(FLOW_RESULTS)/6_final.v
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

# Timing models, late (max) and early (min), one openroad session a corner
define handoff_model_rule
$(HANDOFF_DIR)/raiatea_npu_$(1).lib $(HANDOFF_DIR)/raiatea_npu_$(1)_early.lib &: $(HANDOFF_DB) $(HANDOFF_SPEF) $(HANDOFF_SDC_INPUTS) flow/handoff_model.tcl
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "handoff: $(handoff_corner_$(1)) models"
	@env HANDOFF_CORNER=$(handoff_corner_$(1)) HANDOFF_LIBS='$$(call handoff_libs,$(1))' \
		HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_SDC=$(HANDOFF_SDC) \
		HANDOFF_LIB=$(HANDOFF_DIR)/raiatea_npu_$(1).lib HANDOFF_LIB_EARLY=$(HANDOFF_DIR)/raiatea_npu_$(1)_early.lib \
		openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff_model.tcl \
		> $(HANDOFF_DIR)/logs/model_$(1).log 2>&1 \
		&& grep -q "HANDOFF MODEL .* written" $(HANDOFF_DIR)/logs/model_$(1).log \
		|| { rm -f $(HANDOFF_DIR)/raiatea_npu_$(1).lib $(HANDOFF_DIR)/raiatea_npu_$(1)_early.lib; \
			tail -20 $(HANDOFF_DIR)/logs/model_$(1).log; exit 1; }
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model_rule,$(corner))))

# Parasitics
# ASAP7 has one RC rule set, so the slow and the fast file are the same
# extraction. Both are given so that the top's corner setup stays regular.
$(HANDOFF_DIR)/raiatea_npu_slow.spef $(HANDOFF_DIR)/raiatea_npu_fast.spef: $(HANDOFF_SPEF)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Constraints by mode
HANDOFF_SDC_WORK = build/handoff_sdc

# With the kit's sequential Liberty, OpenSTA passes no rising edge through a
# clock gate whose ENA or SE is held at 1, so the registers behind it are
# untimed in scan_shift and mbist. The SDCs and their check read run-time
# copies without the condition on that arc, as sign-off does. Every other
# library is read as delivered.
HANDOFF_ICG_LIBERTY = build/handoff_liberty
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
HANDOFF_ACTIVITY = build/virus/power_virus
HANDOFF_IR = build/signoff/raiatea_npu/ir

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
	$(MAKE) --no-print-directory ir-maps IR_DIR=$(HANDOFF_IR) IR_MAP_DIR=$(HANDOFF_DIR)/ir

# Models against the block, then the abstract against the floorplan.
# HANDOFF_CHECK_VIEWS may name another folder of views, such as a damaged copy.
HANDOFF_CHECK_VIEWS ?= $(HANDOFF_DIR)

handoff-check: $(if $(filter $(HANDOFF_DIR),$(HANDOFF_CHECK_VIEWS)),$(HANDOFF_DIR)/raiatea_npu.lef $(HANDOFF_LIBERTY) $(HANDOFF_DIR)/raiatea_npu.v)
	@status=0; \
	env HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_SDC=$(HANDOFF_SDC) \
		HANDOFF_TECH_LEF='$(call flow_setting,TECH_LEF)' HANDOFF_THREADS=$(HANDOFF_THREADS) \
		HANDOFF_LIBS_SS='$(call handoff_libs,ss)' HANDOFF_LIBS_TT='$(call handoff_libs,tt)' \
		HANDOFF_LIBS_FF='$(call handoff_libs,ff)' \
		python3 scripts/handoff_check.py $(HANDOFF_CHECK_VIEWS) $(HANDOFF_CHECK_DIR) || status=1; \
	$(MAKE) --no-print-directory handoff-abstract-check HANDOFF_ABSTRACT=$(HANDOFF_CHECK_VIEWS)/raiatea_npu.lef || status=1; \
	exit $$status

# The abstract alone against the floorplan: keep-out opening, obstruction,
# pins and bump landings. HANDOFF_ABSTRACT may name another abstract, such as
# the committed one.
HANDOFF_ABSTRACT ?= $(HANDOFF_DIR)/raiatea_npu.lef
HANDOFF_ABSTRACT_CHECK_DIR ?= build/handoff_abstract_check

handoff-abstract-check: $(filter $(HANDOFF_DIR)/raiatea_npu.lef,$(HANDOFF_ABSTRACT))
	@env HANDOFF_DB=$(HANDOFF_DB) HANDOFF_GEOMETRY=flow/geometry.tcl HANDOFF_BUMP_OFFSET='$(HANDOFF_BUMP_OFFSET)' \
		HANDOFF_TECH_LEF='$(call flow_setting,TECH_LEF)' HANDOFF_THREADS=$(HANDOFF_THREADS) \
		HANDOFF_SIGNOFF_CONFIG=signoff/raiatea_npu.toml \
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

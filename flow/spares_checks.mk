# Checks of the spare cells

SPARES_REACH_DB ?= $(SPARES_DB)
SPARES_REACH_DIR ?= build/spares_reach

.PHONY: spares-reach spares-reach-test
spares-reach:
	env SPARES_REACH_DB=$(SPARES_REACH_DB) SPARES_REACH_REPORT=$(SPARES_REACH_DIR)/reach.txt \
		NPU_SPARES_RECIPE=$(abspath flow/spares_recipe.tcl) \
		openroad -no_init -no_splash -threads 2 -exit scripts/spares_reach.tcl

spares-reach-test:
	tests/flow/spares_reach_fault.sh $(SPARES_REACH_DB)

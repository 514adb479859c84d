# Power-virus activity, IR maps and pin tables of the final layout

.PHONY: virus-activity ir-maps pin-table

# Release 1.4's netlist
VIRUS_NETLIST ?= $(ECO3_RESULTS)/6_final.v

virus-activity:
	scripts/virus_activity.sh $(VIRUS_NETLIST)

# The drop is read from sign-off's last IR run. Both rails are drawn to one
# colour scale. The supply is the typical corner's, at which sign-off runs
# power and IR.
IR_DIR ?= build/signoff/raiatea_npu_eco3/ir
IR_SUPPLY_V = 0.7
IR_BUMP_OFFSET = $(shell sed -n 's/^export NPU_BUMP_OFFSET = //p' flow/floorplan.mk)

IR_MAP_DIR ?= runs
IR_DEF ?= $(ECO3_RESULTS)/6_final.def

ir-maps:
	@mkdir -p $(IR_MAP_DIR)
	python3 scripts/ir_maps.py --supply $(IR_SUPPLY_V) --def $(IR_DEF) \
		--bump-offset $(IR_BUMP_OFFSET) --sources signoff/raiatea_npu_common.toml \
		$(IR_DIR)/VDD.voltage.csv $(IR_MAP_DIR)/ir_vdd.png $(IR_DIR)/VSS.voltage.csv $(IR_MAP_DIR)/ir_vss.png

# Outline and pin tables of the integration notes, from release 1.4's database
PIN_DB ?= $(ECO3_DB)

pin-table:
	@mkdir -p build/integration
	env PIN_DB=$(PIN_DB) PIN_TABLE=doc/integration_pins.rst \
		openroad -no_init -no_splash -exit scripts/pin_table.tcl > build/integration/pin_table.log 2>&1 \
		|| { tail -20 build/integration/pin_table.log; exit 1; }
	@tail -1 build/integration/pin_table.log

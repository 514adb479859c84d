# raiatea_npu on ASAP7 with OpenROAD-flow-scripts

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export FLOW_DIR

export PLATFORM = asap7
export DESIGN_NAME = raiatea_npu
export DESIGN_NICKNAME = raiatea_npu

# Sources
NPU_RTL ?= $(PROJECT_DIR)/rtl/*.v
export VERILOG_FILES = $(sort $(wildcard $(NPU_RTL)))
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints
export SDC_FILE = $(CONSTRAINTS_DIR)/raiatea_npu_flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# SRAMs
NPU_MACROS = fakeram7_2048x39 fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(NPU_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(NPU_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
# read_slang drops the RTL's assertions (--ignore-assertions), and the
# flow's chformal -remove clears any that are left. LVT comes first, so flops
# and clock buffers are LVT. ABC maps to all three flavours, and SLVT must
# stay at 28% of the cells or less.
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Floorplan, in a file of its own so that its changes redo no synthesis
include $(FLOW_DIR)/floorplan.mk

# Placement, scan and timing closure
include $(FLOW_DIR)/closure.mk

# Fixed thread count, so that runs repeat
export NUM_CORES = 8

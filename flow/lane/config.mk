# Lane synthesis settings

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_ROOT)/flow/lane/settings.mk

export DESIGN_NAME = dce_lane
export DESIGN_NICKNAME = dce_lane
export PLATFORM = asap7

# Design sources
LANE_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv))
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/common/dce_page_ram.sv \
                       $(PROJECT_ROOT)/rtl/common/dce_slot_ram.sv \
                       $(PROJECT_ROOT)/rtl/common/dce_dict_ram.sv \
                       $(PROJECT_ROOT)/rtl/common/dce_clock_gate.sv \
                       $(LANE_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/flow/lane/dce_lane_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909

# Memories
export ADDITIONAL_LEFS = $(foreach macro,$(LANE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(LANE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis at the slow corner, Vt mix and mapping
# LVT comes first, so flops and clock buffers are LVT. Adders go through ABC
# instead of the stock map (FAx1, HAxp5), whose cells are slow at SS.
export CORNER = WC
export ASAP7_USE_VT = $(LANE_VT)
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0
export SYNTH_REPEATABLE_BUILD = 1

# Layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Top synthesis settings

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = dce_top
export DESIGN_NICKNAME = dce_top
export PLATFORM = asap7

# Design sources
TOP_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/common/dce_clock_mux.sv \
                       $(PROJECT_ROOT)/rtl/common/dce_clock_gate.sv \
                       $(TOP_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/flow/top/dce_top_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909

# Lane views
# The lane is a black box here: its Liberty stands in for its RTL.
LANE_VIEWS ?= $(PROJECT_ROOT)/build/lane/views
export ADDITIONAL_LEFS = $(LANE_VIEWS)/dce_lane.lef
export ADDITIONAL_LIBS = $(LANE_VIEWS)/dce_lane_slow.lib

# Synthesis at the slow corner, Vt mix and mapping
# LVT comes first, so flops and clock buffers are LVT. SLVT stays out, since
# the top's paths are wire-bound and the specification caps the SLVT share.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0
export SYNTH_REPEATABLE_BUILD = 1

# Units' reset registers kept apart
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/top/synth_keep.tcl

# Layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

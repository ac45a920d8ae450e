# Majalengka-DCE build

export FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3

.DEFAULT_GOAL := all

include flow/lane/lane.mk
-include flow/top/top.mk

.PHONY: all
all: lane

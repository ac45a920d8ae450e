# Majalengka-DCE build

export FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3

.DEFAULT_GOAL := all

include flow/lane/lane.mk
-include flow/top/top.mk
include flow/checks.mk

.PHONY: all
all: lane top

# Checks of continuous integration
CI_BUILD = build/ci

.PHONY: ci model-test vectors-check function-lane function-top early-lane
ci: model-test vectors-check function-lane function-top lane-check early-lane top-early-synth
	@echo "== ci passed"

model-test:
	@echo "== reference model self-test"
	python3 -m unittest discover -s model -v

# Regenerate the vectors and compare them with the committed ones
vectors-check:
	@echo "== test vectors against their generator"
	rm -rf $(CI_BUILD)/vectors
	python3 model/gen_cases.py --depth 8 --out $(CI_BUILD)/vectors
	diff -r -q tests/cases $(CI_BUILD)/vectors

function-lane function-top: function-%:
	@echo "== sign-off function checks of dce_$*"
	signoff run signoff/dce_$*.toml --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/function-$*

early-lane: lane-place
	@echo "== early sign-off of the placed lane"
	signoff run signoff/dce_lane.toml --early $(LANE_BUILD)/3_placed.odb --out $(CI_BUILD)/early-lane

# Majalengka-DCE build

export FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3

.DEFAULT_GOAL := all

include flow/lane/lane.mk
-include flow/top/top.mk
-include flow/top_eco/eco_rev.mk
include flow/checks.mk

.PHONY: all views signoff signoff-lane signoff-top
all: lane-gds lane-final-views top-gds

# Hand-off views of the lane and of the top: GDS, LEF, Liberty at each corner,
# netlist, SPEF and the SDC of each mode, for the base top and its ECO revision
BASE_VIEWS = lane-gds lane-final-views top-gds top-final-views
views: $(BASE_VIEWS) top-eco-rev-views

# Full sign-off of every level, then the project's own checks
# Each level's run goes to build/signoff/NAME, where the top's level check
# finds the lane's result. Every step runs, and the target fails at the end
# if any step failed.
# The ECO revision is built inside, so that its failure stops neither level.
signoff: $(BASE_VIEWS)
	@status=0; \
	$(MAKE) --no-print-directory signoff-lane || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory top-eco-rev-views signoff-top-eco || status=1; \
	for check in checks lane-scan-sim top-scan-sim; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Sign-off runs take 12 jobs, as in the recorded runs of both tops
SIGNOFF_JOBS ?= 12

signoff-lane:
	signoff run signoff/dce_lane.toml -j $(SIGNOFF_JOBS)

signoff-top:
	signoff run signoff/dce_top.toml -j $(SIGNOFF_JOBS)

# Checks of continuous integration
CI_BUILD = build/ci

.PHONY: ci model-test vectors-check function-lane function-top early-lane
ci: model-test vectors-check compare-views-selftest function-lane function-top lane-check early-lane
	$(MAKE) --no-print-directory top-early-synth TOP_LANE_VIEWS=$(LANE_VIEW_DIR) TOP_BUILD=$(CI_BUILD)/top
	@echo "== ci passed"

model-test:
	@echo "== reference model self-test"
	python3 -m unittest discover -s model -v

# Regenerate the vectors and compare them with the committed ones
vectors-check:
	@echo "== test vectors against their generator"
	rm -rf $(CI_BUILD)/vectors
	python3 model/gen_cases.py --depth 8 --out $(CI_BUILD)/vectors
	diff -r -q -x faults tests/cases $(CI_BUILD)/vectors

function-lane function-top: function-%:
	@echo "== sign-off function checks of dce_$*"
	signoff run signoff/dce_$*.toml --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/function-$*

early-lane: lane-place
	@echo "== early sign-off of the placed lane"
	signoff run signoff/dce_lane.toml --early $(LANE_BUILD)/3_placed.odb --out $(CI_BUILD)/early-lane

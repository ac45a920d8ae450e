# Own checks beyond sign-off

# These read what the build has made and never start a build stage, so a
# missing netlist or database fails the check instead of rebuilding it. The
# final databases are read once they exist, the placed ones until then.
CHECK_BUILD = build/checks
CHECK_THREADS = 2
CHECK_LANE_NETLIST ?= $(LANE_BUILD)/1_synth.v
CHECK_LANE_DB ?= $(firstword $(wildcard $(LANE_BUILD)/*_final.odb) $(LANE_BUILD)/3_placed.odb)
CHECK_TOP_DB ?= $(firstword $(wildcard $(TOP_BUILD)/*_final.odb) $(TOP_BUILD)/4_place.odb)
CHECK_OPENROAD = openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)

.PHONY: checks four-state-sim cell-report channel-check flat-timing

# Run every check, and fail at the end if any failed
checks:
	@status=0; \
	for check in four-state-sim cell-report channel-check flat-timing lane-views-compare; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Four-state simulation after a one-cycle reset
four-state-sim:
	@echo "== four-state reset simulation"
	FLOW_HOME=$(FLOW_HOME) scripts/four_state_sim.sh $(CHECK_LANE_NETLIST) $(CHECK_BUILD)/four_state

# Run one OpenROAD check with its log, and fail unless it ends with PASS
# A crash or a Tcl error leaves no PASS line, so it fails as well.
define openroad_check
	@mkdir -p $(CHECK_BUILD)
	@{ env $(2) $(CHECK_OPENROAD) scripts/$(1).tcl 2>&1; echo $$? > $(CHECK_BUILD)/$(1).status; } | tee $(CHECK_BUILD)/$(1).log
	@status=$$(cat $(CHECK_BUILD)/$(1).status); \
	if [ "$$status" != 0 ] || ! tail -1 $(CHECK_BUILD)/$(1).log | grep -q "^$(1): PASS$$"; then \
	  grep -q "^$(1): FAIL" $(CHECK_BUILD)/$(1).log || echo "$(1): FAIL openroad stopped with status $$status"; \
	  exit 1; \
	fi
endef

# Cell counts, utilisation and SLVT share
cell-report:
	@echo "== cell report"
	$(call openroad_check,cell_report,CELL_REPORT_LANE=$(CHECK_LANE_DB) CELL_REPORT_TOP=$(CHECK_TOP_DB) CELL_REPORT_OUTPUT=$(CHECK_BUILD)/cell_report.txt)

# Outline, lane rows, channels and pin edges of the placed top
channel-check:
	@echo "== top channel and pin check"
	$(call openroad_check,channel_check,CHANNEL_CHECK_INPUT=$(CHECK_TOP_DB) CHANNEL_CHECK_INTERFACE=doc/interface.rst)

# Flat timing across the hierarchy in sta, at each corner
# Each lane copy is annotated from the routed lane's SPEF, the top from its own.
# The check fails on a negative slack, on core_clk insertion over 595 ps or skew
# over 100 ps across every register of top and lanes, or on a missing input.
FLAT_TOP_NETLIST ?= $(TOP_BUILD)/8_final.v
FLAT_TOP_SPEF ?= $(TOP_BUILD)/8_final.spef
FLAT_LANE_NETLIST ?= $(LANE_BUILD)/6_final.v
FLAT_LANE_SPEF ?= $(LANE_BUILD)/6_final.spef
flat-timing:
	@echo "== flat timing"
	@mkdir -p $(CHECK_BUILD)
	@status=0; \
	for corner in slow fast; do \
	  case $$corner in slow) libs="$(call asap7_libs,SS) $(LANE_MACRO_LIBS)";; fast) libs="$(call asap7_libs,FF) $(LANE_MACRO_LIBS)";; esac; \
	  env FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	    FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) FLAT_SDC=flow/sdc/dce_top_func.sdc \
	    FLAT_OUTPUT=$(CHECK_BUILD)/flat_timing_$$corner.txt \
	    sta -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/flat_timing.tcl > $(CHECK_BUILD)/flat_timing_$$corner.log 2>&1; \
	  code=$$?; \
	  grep -E "^(corner|setup|core_clk|lane internal|flat_timing)" $(CHECK_BUILD)/flat_timing_$$corner.log; \
	  if [ $$code != 0 ] || ! tail -1 $(CHECK_BUILD)/flat_timing_$$corner.log | grep -q "^flat_timing: PASS$$"; then \
	    grep -q "^flat_timing: FAIL" $(CHECK_BUILD)/flat_timing_$$corner.log || echo "flat_timing: FAIL sta stopped with status $$code at $$corner"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# Proofs of the lane mutants that the benches cannot catch
# Each survivor is proved equivalent to the design, and a mutant beside it must
# come out different, so that a proof which cannot fail does not pass.
# MUTANT_PROOF_CASES picks cases, and MUTANT_PROOF_EXPECT overrides their
# expected verdict, which shows a proof failing on a mutant that differs.
MUTANT_PROOF_BUILD ?= $(CHECK_BUILD)/lane_mutant_proofs
MUTANT_PROOF_LIMIT ?= 1800
MUTANT_PROOF_CASES ?=
MUTANT_PROOF_EXPECT ?=

.PHONY: mutant-proofs
mutant-proofs:
	@echo "== lane mutant proofs"
	python3 tests/formal/lane_mutant_proof.py --out $(MUTANT_PROOF_BUILD) --limit $(MUTANT_PROOF_LIMIT) \
	  $(if $(MUTANT_PROOF_EXPECT),--expect $(MUTANT_PROOF_EXPECT)) $(MUTANT_PROOF_CASES)

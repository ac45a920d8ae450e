# Lane build, through placement

include flow/lane/settings.mk

LANE_BUILD ?= build/lane
NUM_CORES ?= 6
LANE_RTL ?= $(sort $(wildcard rtl/lane/*.sv))
LANE_WRAPPERS = rtl/common/dce_page_ram.sv rtl/common/dce_slot_ram.sv \
                rtl/common/dce_dict_ram.sv rtl/common/dce_clock_gate.sv
LANE_SDC = flow/lane/dce_lane_flow.sdc flow/sdc/dce_lane_func.sdc flow/sdc/dce_lane_shift.sdc

# Liberty for the slow and fast corners, macros included
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
asap7_libs = $(foreach vt,$(LANE_VT),$(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_, \
               AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
               OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
               SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
LANE_MACRO_LIBS = $(foreach macro,$(LANE_MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)
SLOW_LIB_FILES = $(call asap7_libs,SS) $(LANE_MACRO_LIBS)
FAST_LIB_FILES = $(call asap7_libs,FF) $(LANE_MACRO_LIBS)

# Settings of every layout stage
LANE_SETTINGS = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 NUM_CORES=$(NUM_CORES) \
           SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
           LANE_DONT_USE="$(filter-out SDF* ICG*,$(LANE_DONT_USE))" \
           LANE_UTILIZATION=$(LANE_UTILIZATION) LANE_MACRO_HALO="$(LANE_MACRO_HALO)" \
           LANE_ROW_ORDER="$(LANE_ROW_ORDER)" LANE_COLUMN_ORDER="$(LANE_COLUMN_ORDER)" \
           LANE_PAIR_CHANNEL=$(LANE_PAIR_CHANNEL) LANE_REGFILE_CHANNEL=$(LANE_REGFILE_CHANNEL) \
           LANE_STRAP_WIDTH=$(LANE_STRAP_WIDTH) LANE_STRAP_SPACING=$(LANE_STRAP_SPACING) \
           LANE_STRAP_PITCH=$(LANE_STRAP_PITCH) LANE_STRAP_OFFSET=$(LANE_STRAP_OFFSET) \
           LANE_PLACE_DENSITY=$(LANE_PLACE_DENSITY) LANE_SETUP_MARGIN=$(LANE_SETUP_MARGIN)
LANE_ENV = PROJECT_ROOT=$(CURDIR) LANE_BUILD=$(abspath $(LANE_BUILD)) $(LANE_SETTINGS)

# Content stamps
# A stage reruns when the content of its inputs or settings changes, never
# for a newer date alone: each stamp is rewritten only when its hash differs.
define lane_stamp
$(LANE_BUILD)/stamps/$(1).sha256: FORCE
	@mkdir -p $$(@D)
	@for file in $(2); do test -f $$$$file || { echo "$(1): $$$$file is missing"; exit 1; }; done
	@{ cat $(2) | sha256sum; echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

LANE_COMMON_TCL = flow/lane/open.tcl $(LANE_SDC)

$(eval $(call lane_stamp,synth,$(LANE_WRAPPERS) $(LANE_RTL) flow/lane/config.mk $(LANE_SDC),$(LANE_RTL) $(LANE_MACROS) $(LANE_VT) $(LANE_DONT_USE)))
$(eval $(call lane_stamp,floorplan,flow/lane/floorplan.tcl $(LANE_COMMON_TCL),$(LANE_SETTINGS)))
$(eval $(call lane_stamp,macros,flow/lane/macros.tcl $(LANE_COMMON_TCL),$(LANE_SETTINGS)))
$(eval $(call lane_stamp,pdn,flow/lane/pdn.tcl $(LANE_COMMON_TCL),$(LANE_SETTINGS)))
$(eval $(call lane_stamp,scan_swap,flow/lane/scan_swap.tcl $(LANE_COMMON_TCL),$(LANE_SETTINGS)))
$(eval $(call lane_stamp,global_place,flow/lane/global_place.tcl $(LANE_COMMON_TCL),$(LANE_SETTINGS)))
$(eval $(call lane_stamp,place,flow/lane/place.tcl $(LANE_COMMON_TCL),$(LANE_SETTINGS)))

# Synthesis (ORFS)
LANE_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk \
            WORK_HOME=$(abspath $(LANE_BUILD))/orfs FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) \
            LANE_RTL="$(abspath $(LANE_RTL))" DONT_USE_CELLS="$(LANE_DONT_USE)"
LANE_ORFS_RESULTS = $(LANE_BUILD)/orfs/results/asap7/dce_lane/base

$(LANE_BUILD)/1_synth.odb: $(LANE_BUILD)/stamps/synth.sha256
	@echo "== lane synthesis"
	$(if $(LANE_RTL),,$(error no lane RTL: rtl/lane/*.sv is empty))
	$(LANE_ORFS) clean_synth > /dev/null
	$(LANE_ORFS) synth > $(LANE_BUILD)/1_synth.log 2>&1 || (tail -20 $(LANE_BUILD)/1_synth.log; exit 1)
	cp $(LANE_ORFS_RESULTS)/1_2_yosys.v $(LANE_BUILD)/1_synth.v
	cp $(LANE_ORFS_RESULTS)/1_synth.odb $@

# Layout stages (own Tcl)
# Each writes its database under a temporary name and renames it when done.
define lane_stage
$(LANE_BUILD)/$(2).odb: $(LANE_BUILD)/stamps/$(1).sha256 $(LANE_BUILD)/$(3).odb
	@echo "== lane $(1)"
	@mkdir -p $(LANE_BUILD)/logs
	@start=$$$$(date +%s); \
	env $(LANE_ENV) LANE_INPUT=$(abspath $(LANE_BUILD))/$(3).odb LANE_OUTPUT=$(abspath $(LANE_BUILD))/$(2).odb \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/lane/$(1).tcl \
	  > $(LANE_BUILD)/logs/$(2).log 2>&1 || { tail -30 $(LANE_BUILD)/logs/$(2).log; exit 1; }; \
	echo "$(2): $$$$(( $$$$(date +%s) - start )) s" | tee -a $(LANE_BUILD)/logs/times.txt
endef

$(eval $(call lane_stage,floorplan,2_1_floorplan,1_synth))
$(eval $(call lane_stage,macros,2_2_macros,2_1_floorplan))
$(eval $(call lane_stage,pdn,2_3_pdn,2_2_macros))
$(eval $(call lane_stage,scan_swap,2_4_scan,2_3_pdn))
$(eval $(call lane_stage,global_place,3_1_global,2_4_scan))
$(eval $(call lane_stage,place,3_placed,3_1_global))

# Report and picture of the placed lane
$(LANE_BUILD)/reports/3_placed.txt: $(LANE_BUILD)/3_placed.odb flow/lane/report.tcl
	@mkdir -p $(@D)
	env $(LANE_ENV) LANE_INPUT=$(abspath $<) LANE_BOXES=$(abspath $(@:.txt=.boxes)) \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/lane/report.tcl \
	  > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	sed -n '/^== timing/,$$p' $@.log > $@

$(LANE_BUILD)/reports/3_placed.png: $(LANE_BUILD)/reports/3_placed.txt flow/lane/picture.py
	$(PYTHON_EXE) flow/lane/picture.py $(LANE_BUILD)/reports/3_placed.boxes $@

# Abstract and timing views of the placed lane
# Each corner is written in an OpenROAD session of its own. The memories have a
# typical view only, so every corner's Liberty is an estimate.
LANE_VIEW_DIR = $(LANE_BUILD)/views
LANE_VIEW_FILES = $(addprefix $(LANE_VIEW_DIR)/,dce_lane.lef dce_lane_slow.lib dce_lane_typ.lib dce_lane_fast.lib \
                  dce_lane_slow.clock dce_lane_typ.clock dce_lane_fast.clock)
LANE_TREE_LATENCY = 250
TYPICAL_LIB_FILES = $(call asap7_libs,TT) $(LANE_MACRO_LIBS)
LANE_VIEW_ENV = PROJECT_ROOT=$(CURDIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 NUM_CORES=$(NUM_CORES) \
                LANE_INPUT=$(abspath $(LANE_BUILD))/3_placed.odb LANE_VIEWS=$(abspath $(LANE_VIEW_DIR)) \
                LANE_TREE_LATENCY=$(LANE_TREE_LATENCY)

$(eval $(call lane_stamp,views,flow/lane/views.tcl flow/sdc/dce_lane_func.sdc,$(SLOW_LIB_FILES) $(TYPICAL_LIB_FILES) $(FAST_LIB_FILES) $(LANE_TREE_LATENCY)))

lane_view = env $(LANE_VIEW_ENV) LANE_VIEW_CORNER=$(1) LANE_VIEW_LIBS="$(2)" \
  openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/lane/views.tcl \
  > $(LANE_BUILD)/logs/views_$(1).log 2>&1 || { tail -20 $(LANE_BUILD)/logs/views_$(1).log; exit 1; }

$(LANE_VIEW_FILES) &: $(LANE_BUILD)/stamps/views.sha256 $(LANE_BUILD)/3_placed.odb
	@echo "== lane views"
	@mkdir -p $(LANE_VIEW_DIR) $(LANE_BUILD)/logs
	@start=$$(date +%s); \
	$(call lane_view,slow,$(SLOW_LIB_FILES)); \
	$(call lane_view,typ,$(TYPICAL_LIB_FILES)); \
	$(call lane_view,fast,$(FAST_LIB_FILES)); \
	echo "views: $$(( $$(date +%s) - start )) s" | tee -a $(LANE_BUILD)/logs/times.txt

# Floorplan and scan targets
$(LANE_BUILD)/check_floorplan.ok: $(LANE_BUILD)/3_placed.odb scripts/check_floorplan.tcl flow/lane/settings.mk
	env $(LANE_ENV) LANE_INPUT=$(abspath $(LANE_BUILD))/3_placed.odb \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl
	touch $@

.PHONY: lane-synth lane-floorplan lane-global lane-place lane-views lane-check lane-report lane FORCE
lane-synth: $(LANE_BUILD)/1_synth.odb
lane-floorplan: $(LANE_BUILD)/2_3_pdn.odb
lane-global: $(LANE_BUILD)/3_1_global.odb
lane-place: $(LANE_BUILD)/3_placed.odb
lane-views: $(LANE_VIEW_FILES)
lane-check: $(LANE_BUILD)/check_floorplan.ok
lane-report: $(LANE_BUILD)/reports/3_placed.txt $(LANE_BUILD)/reports/3_placed.png
lane: lane-check lane-report
FORCE:

# ---------------------------------------------------------------------------
# Scan stitching, clock tree, routing and GDS
# ---------------------------------------------------------------------------

LANE_TREE_TCL = flow/lane/clock_report.tcl $(LANE_COMMON_TCL)

$(eval $(call lane_stamp,scan_stitch,flow/lane/scan_stitch.tcl $(LANE_COMMON_TCL),$(LANE_SETTINGS)))
$(eval $(call lane_stamp,cts,flow/lane/cts.tcl $(LANE_TREE_TCL),$(LANE_SETTINGS)))
$(eval $(call lane_stamp,cts_repair,flow/lane/cts_repair.tcl $(LANE_TREE_TCL),$(LANE_SETTINGS)))
$(eval $(call lane_stamp,global_route,flow/lane/global_route.tcl $(LANE_TREE_TCL),$(LANE_SETTINGS)))
$(eval $(call lane_stamp,fill,flow/lane/fill.tcl $(LANE_COMMON_TCL),$(LANE_SETTINGS)))
$(eval $(call lane_stamp,route,flow/lane/route.tcl $(LANE_COMMON_TCL),$(LANE_SETTINGS)))
$(eval $(call lane_stamp,eco,flow/lane/eco.tcl flow/lane/extract.tcl $(LANE_COMMON_TCL),$(LANE_SETTINGS)))
$(eval $(call lane_stamp,final,flow/lane/final.tcl $(LANE_TREE_TCL),$(LANE_SETTINGS)))

$(eval $(call lane_stage,scan_stitch,3_3_stitched,3_placed))
$(eval $(call lane_stage,cts,4_1_cts,3_3_stitched))
$(eval $(call lane_stage,cts_repair,4_2_repaired,4_1_cts))
$(eval $(call lane_stage,global_route,5_1_grt,4_2_repaired))
$(eval $(call lane_stage,fill,5_2_fill,5_1_grt))
$(eval $(call lane_stage,route,5_3_route,5_2_fill))
$(eval $(call lane_stage,eco,5_4_eco,5_3_route))
$(eval $(call lane_stage,final,6_final,5_4_eco))

# Side products of the stitching and final stages
$(LANE_BUILD)/3_3_stitched.v $(LANE_BUILD)/reports/scan_chains.txt: $(LANE_BUILD)/3_3_stitched.odb ;
$(LANE_BUILD)/6_final.def $(LANE_BUILD)/6_final.v $(LANE_BUILD)/6_final.spef $(LANE_BUILD)/6_final.boxes: $(LANE_BUILD)/6_final.odb ;

# GDS: the DEF merged with the cells' layouts
# The memories have no layout and stay empty cells (GDS_ALLOW_EMPTY). The
# KLayout technology names its LEFs relative to the DEF's folder.
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
LANE_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(foreach macro,$(LANE_MACROS),$(ASAP7_DIR)/lef/$(macro).lef)
LANE_CELL_GDS = $(foreach vt,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(LANE_BUILD)/6_final.gds: $(LANE_BUILD)/6_final.def
	@echo "== lane gds"
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output $(LANE_BUILD)/klayout.lyt --lef-files $(LANE_LEFS) --reference-dir $(LANE_BUILD)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=dce_lane -rd in_def=$(abspath $<) \
	  -rd in_files="$(LANE_CELL_GDS)" -rd seal_file="" -rd layer_map="" \
	  -rd out_file=$(abspath $(@:.gds=_tmp.gds)) -rd tech_file=$(abspath $(LANE_BUILD))/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LANE_BUILD)/logs/6_gds.log 2>&1 || { tail -20 $(LANE_BUILD)/logs/6_gds.log; exit 1; }
	mv $(@:.gds=_tmp.gds) $@

# Picture of the routed lane
$(LANE_BUILD)/reports/6_final.png: $(LANE_BUILD)/6_final.boxes flow/lane/picture.py
	$(PYTHON_EXE) flow/lane/picture.py $< $@

# Scan shift simulation of the stitched netlist (the final one by default)
# NUM_CORES is part of every stage's stamp, so the simulation takes its own
# thread count: changing NUM_CORES reruns the whole layout.
LANE_SCAN_NETLIST ?= $(LANE_BUILD)/6_final.v
LANE_SCAN_THREADS ?= 3
lane-scan-sim: $(LANE_SCAN_NETLIST) $(LANE_BUILD)/reports/scan_chains.txt
	$(PYTHON_EXE) scripts/scan_shift_sim.py --netlist $(LANE_SCAN_NETLIST) \
	  --chains $(LANE_BUILD)/reports/scan_chains.txt --work $(LANE_BUILD)/scan_sim \
	  --liberty "$(call asap7_libs,TT)" --models "$(wildcard tb/models/*.v)" --threads $(LANE_SCAN_THREADS)

# Hand-off views of the routed lane
# Each corner is written in a session of its own from the extracted lane with
# a propagated clock, so the arcs hold the lane's own tree at that corner.
LANE_FINAL_VIEW_DIR = $(LANE_BUILD)/final_views
LANE_FINAL_VIEW_FILES = $(addprefix $(LANE_FINAL_VIEW_DIR)/,dce_lane.lef dce_lane_slow.lib dce_lane_typ.lib dce_lane_fast.lib \
                        dce_lane_slow.clock dce_lane_typ.clock dce_lane_fast.clock)

$(eval $(call lane_stamp,final_views,flow/lane/views.tcl flow/sdc/dce_lane_func.sdc,$(SLOW_LIB_FILES) $(TYPICAL_LIB_FILES) $(FAST_LIB_FILES)))

lane_final_view = env $(LANE_VIEW_ENV) LANE_INPUT=$(abspath $(LANE_BUILD))/6_final.odb \
  LANE_VIEW_SPEF=$(abspath $(LANE_BUILD))/6_final.spef LANE_VIEWS=$(abspath $(LANE_FINAL_VIEW_DIR)) \
  LANE_VIEW_CORNER=$(1) LANE_VIEW_LIBS="$(2)" \
  openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/lane/views.tcl \
  > $(LANE_BUILD)/logs/final_views_$(1).log 2>&1 || { tail -20 $(LANE_BUILD)/logs/final_views_$(1).log; exit 1; }

$(LANE_FINAL_VIEW_FILES) &: $(LANE_BUILD)/stamps/final_views.sha256 $(LANE_BUILD)/6_final.odb $(LANE_BUILD)/6_final.spef
	@echo "== lane hand-off views"
	@mkdir -p $(LANE_FINAL_VIEW_DIR) $(LANE_BUILD)/logs
	@start=$$(date +%s); \
	$(call lane_final_view,slow,$(SLOW_LIB_FILES)); \
	$(call lane_final_view,typ,$(TYPICAL_LIB_FILES)); \
	$(call lane_final_view,fast,$(FAST_LIB_FILES)); \
	echo "final views: $$(( $$(date +%s) - start )) s" | tee -a $(LANE_BUILD)/logs/times.txt

# Committed copy of the hand-off views, which the top is built on
# The top's stages read the lane only through these views, and a rebuild of
# the lane takes about 1 h 45 min on 6 threads, so the views of the signed-off
# lane are committed under flow/top/lane_views (generated files: `make
# lane-views-commit` copies them from a routed lane). On a new machine the
# top then starts at once while the lane is rebuilt beside it, and
# `make lane-views-compare` (part of `make checks` and of `make signoff`)
# holds the copy against the rebuilt views: the text must be the same token
# for token and every number within 0.2 ps or fF, or 0.1%, far inside the
# 10 to 15 ps margins of the top's repairs. On a difference the copy is
# renewed and the top rebuilt.
LANE_VIEW_COPY = flow/top/lane_views
LANE_VIEW_NAMES = dce_lane.lef dce_lane_slow.lib dce_lane_typ.lib dce_lane_fast.lib \
                  dce_lane_slow.clock dce_lane_typ.clock dce_lane_fast.clock
COMPARE_VIEWS = python3 scripts/compare_views.py --abs 0.2 --rel 0.001

.PHONY: lane-views-commit lane-views-compare compare-views-selftest
lane-views-commit: $(LANE_FINAL_VIEW_FILES)
	@mkdir -p $(LANE_VIEW_COPY)
	cp $(addprefix $(LANE_FINAL_VIEW_DIR)/,$(LANE_VIEW_NAMES)) $(LANE_VIEW_COPY)/

# Reads what is built and starts no build stage: missing views fail it
lane-views-compare:
	@echo "== committed lane views against the rebuilt lane's"
	$(COMPARE_VIEWS) $(LANE_VIEW_COPY) $(LANE_FINAL_VIEW_DIR) $(LANE_VIEW_NAMES)

# The comparison passes on the copy itself and fails on a copy with one
# Liberty value moved by 2 ps and on one with a file missing
compare-views-selftest:
	@echo "== view comparison on good and bad inputs"
	rm -rf $(CI_BUILD)/compare_views && mkdir -p $(CI_BUILD)/compare_views/moved $(CI_BUILD)/compare_views/short
	cp $(addprefix $(LANE_VIEW_COPY)/,$(LANE_VIEW_NAMES)) $(CI_BUILD)/compare_views/moved/
	cp $(addprefix $(LANE_VIEW_COPY)/,$(LANE_VIEW_NAMES)) $(CI_BUILD)/compare_views/short/
	python3 -c "import re,sys; p=sys.argv[1]; s=open(p).read(); m=re.search(r'values *\(\"([0-9.]+)', s); v=float(m.group(1)); open(p,'w').write(s[:m.start(1)]+'%.5f'%(v+2.0)+s[m.end(1):])" $(CI_BUILD)/compare_views/moved/dce_lane_fast.lib
	rm $(CI_BUILD)/compare_views/short/dce_lane_typ.clock
	$(COMPARE_VIEWS) $(LANE_VIEW_COPY) $(LANE_VIEW_COPY) $(LANE_VIEW_NAMES)
	! $(COMPARE_VIEWS) $(LANE_VIEW_COPY) $(CI_BUILD)/compare_views/moved $(LANE_VIEW_NAMES)
	! $(COMPARE_VIEWS) $(LANE_VIEW_COPY) $(CI_BUILD)/compare_views/short $(LANE_VIEW_NAMES)
	@echo "== view comparison passes and fails as it should"

.PHONY: lane-stitch lane-cts lane-route lane-gds lane-scan-sim lane-final-views
lane-final-views: $(LANE_FINAL_VIEW_FILES)
lane-stitch: $(LANE_BUILD)/3_3_stitched.odb
lane-cts: $(LANE_BUILD)/4_2_repaired.odb
lane-route: $(LANE_BUILD)/6_final.odb $(LANE_BUILD)/reports/6_final.png
lane-gds: $(LANE_BUILD)/6_final.gds

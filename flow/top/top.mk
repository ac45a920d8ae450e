# Top build, through placement

TOP_BUILD ?= build/top
# Threads of every top stage, pinned: the router's result repeats only at a
# fixed count. The stages up to the fill take seven, so that two variants of
# the top can be built side by side and judged at global route; the detailed
# route, the repair on the routed database and the final stage run alone and
# take fourteen of the machine's fifteen cores (the detailed route is most of
# the build: about three hours at fourteen threads on the machine of
# 2026-12-26).
TOP_THREADS = 7
TOP_ROUTE_THREADS = 14
TOP_RTL ?= $(sort $(wildcard rtl/top/*.sv))
TOP_WRAPPERS = rtl/common/dce_clock_mux.sv rtl/common/dce_clock_gate.sv
TOP_SDC = flow/top/dce_top_flow.sdc flow/sdc/dce_top_func.sdc flow/sdc/dce_top_shift.sdc
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Lane abstract (LEF, Liberty at the slow, typical and fast corners, and the
# registers' clock arrivals). By default these are the committed copy of the
# routed lane's hand-off views (flow/top/lane_views, see flow/lane/lane.mk),
# so that the top's stages need not wait for the lane's rebuild;
# `make lane-views-compare` holds that copy against the rebuilt lane. The
# rebuilt views themselves serve with TOP_LANE_VIEWS=$(LANE_FINAL_VIEW_DIR),
# and the placed lane's views serve checks that run before the lane is routed
# (TOP_LANE_VIEWS=$(LANE_VIEW_DIR)).
TOP_LANE_VIEWS ?= $(LANE_VIEW_COPY)
TOP_LANE_FILES = $(addprefix $(TOP_LANE_VIEWS)/,dce_lane.lef dce_lane_slow.lib dce_lane_typ.lib dce_lane_fast.lib \
                 dce_lane_slow.clock dce_lane_fast.clock)

TOP_ENV = PROJECT_ROOT=$(CURDIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
          LANE_VIEWS=$(abspath $(TOP_LANE_VIEWS)) TOP_BUILD=$(abspath $(TOP_BUILD)) \
          TOP_NETLIST=$(abspath $(TOP_BUILD))/1_synth.v TOP_DONT_USE="$(TOP_DONT_USE)"

# Content stamps
# A stage reruns when the content of its inputs or settings changes, never
# for a newer date alone: each stamp is rewritten only when its hash differs.
# The stage before is hashed as well, so an unchanged result stops the chain.
define top_stamp
$(TOP_BUILD)/stamps/$(1).sha256: FORCE | $(4) $(TOP_LANE_FILES) $(TOP_ROUTE_FILES)
	@mkdir -p $$(@D)
	@for file in $(2) $(4); do test -f $$$$file || { echo "top $(1): $$$$file is missing"; exit 1; }; done
	@{ cat $(2) $(4) | sha256sum; echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "top $(1): inputs changed"; fi
endef

TOP_COMMON_TCL = flow/top/libraries.tcl flow/top/wire_rc.tcl $(TOP_LANE_FILES)

$(eval $(call top_stamp,synth,$(TOP_WRAPPERS) $(TOP_RTL) flow/top/config.mk flow/top/synth_keep.tcl $(TOP_SDC) $(TOP_LANE_FILES),$(TOP_RTL) $(TOP_DONT_USE)))
$(eval $(call top_stamp,floorplan,flow/top/floorplan.tcl $(TOP_COMMON_TCL),$(TOP_THREADS),$(TOP_BUILD)/1_synth.v))
$(eval $(call top_stamp,pdn,flow/top/pdn.tcl,$(TOP_THREADS),$(TOP_BUILD)/2_floorplan.odb))
$(eval $(call top_stamp,place,flow/top/place.tcl $(TOP_COMMON_TCL) $(TOP_SDC),$(TOP_THREADS) $(TOP_DONT_USE),$(TOP_BUILD)/3_pdn.odb))
$(eval $(call top_stamp,report,flow/top/report.tcl $(TOP_COMMON_TCL) $(TOP_SDC),$(TOP_THREADS),$(TOP_BUILD)/4_place.odb))

# Synthesis (ORFS), with the lanes as black boxes
TOP_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
           WORK_HOME=$(abspath $(TOP_BUILD))/orfs FLOW_VARIANT=base NUM_CORES=$(TOP_THREADS) \
           TOP_RTL="$(abspath $(TOP_RTL))" LANE_VIEWS=$(abspath $(TOP_LANE_VIEWS)) \
           DONT_USE_CELLS="$(TOP_DONT_USE)"
TOP_ORFS_RESULTS = $(TOP_BUILD)/orfs/results/asap7/dce_top/base

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/stamps/synth.sha256
	@echo "== top synthesis"
	$(if $(TOP_RTL),,$(error no top RTL: rtl/top/*.sv is empty))
	$(TOP_ORFS) clean_synth > /dev/null
	$(TOP_ORFS) synth > $(TOP_BUILD)/1_synth.log 2>&1 || (tail -20 $(TOP_BUILD)/1_synth.log; exit 1)
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@

# Layout stages (own Tcl)
define top_stage
$(TOP_BUILD)/$(2): $(TOP_BUILD)/stamps/$(1).sha256
	@echo "== top $(1)"
	@mkdir -p $(TOP_BUILD)/logs
	@start=$$$$(date +%s); \
	env $(TOP_ENV) openroad -no_init -no_splash -exit -threads $(TOP_THREADS) flow/top/$(1).tcl \
	  > $(TOP_BUILD)/logs/$(1).log 2>&1 || { tail -30 $(TOP_BUILD)/logs/$(1).log; exit 1; }; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s" | tee -a $(TOP_BUILD)/logs/times.txt
endef

$(eval $(call top_stage,floorplan,2_floorplan.odb))
$(eval $(call top_stage,pdn,3_pdn.odb))
$(eval $(call top_stage,place,4_place.odb))
$(eval $(call top_stage,report,reports/4_place.txt))

# Picture of the placed top
$(TOP_BUILD)/reports/4_place.png: $(TOP_BUILD)/reports/4_place.txt flow/top/image.py
	$(PYTHON_EXE) flow/top/image.py $(TOP_BUILD)/reports/4_place.boxes $@

# Targets
.PHONY: top-synth top-floorplan top-place top-report top-early top-early-synth top FORCE
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/3_pdn.odb
top-place: $(TOP_BUILD)/4_place.odb
top-report: $(TOP_BUILD)/reports/4_place.txt $(TOP_BUILD)/reports/4_place.png
top: top-report top-early
FORCE:

# Check constraints and taps before routing
top-early: $(TOP_BUILD)/4_place.odb
	signoff run signoff/dce_top.toml -j $(TOP_THREADS) --early $(TOP_BUILD)/4_place.odb -D lane_views=$(TOP_LANE_VIEWS) --out build/signoff/dce_top.early-place

# Check constraints on the synthesized netlist, for runs that do not place the top
top-early-synth: $(TOP_BUILD)/1_synth.v lane-views
	signoff run signoff/dce_top.toml -j $(TOP_THREADS) --early $(TOP_BUILD)/1_synth.v -D lane_views=$(TOP_LANE_VIEWS) --out build/signoff/dce_top.early-synth

# Stages after placement
# The placed lane's views give its clock pin the ideal clock net inside the
# lane (over 2 pF). With those views the top's tree and timing read a run-time
# copy in which that pin has the input of the lane's clock port buffer
# (BUFx16f, 2.256 fF), as the routed lane's views give it.
ifeq ($(abspath $(TOP_LANE_VIEWS)),$(abspath $(LANE_VIEW_DIR)))
TOP_ROUTE_VIEWS = $(TOP_BUILD)/lane_views

$(TOP_ROUTE_VIEWS)/%.lib: $(TOP_LANE_VIEWS)/%.lib
	@mkdir -p $(@D)
	sed '/pin("core_clk")/,/capacitance/ s/capacitance : [0-9.]*;/capacitance : 2.256;/' $< > $@

$(addprefix $(TOP_ROUTE_VIEWS)/,dce_lane.lef dce_lane_slow.clock dce_lane_fast.clock): $(TOP_ROUTE_VIEWS)/%: $(TOP_LANE_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@
else
TOP_ROUTE_VIEWS = $(TOP_LANE_VIEWS)
endif
TOP_ROUTE_ENV = $(subst LANE_VIEWS=$(abspath $(TOP_LANE_VIEWS)),LANE_VIEWS=$(abspath $(TOP_ROUTE_VIEWS)),$(TOP_ENV))
TOP_ROUTE_FILES = $(addprefix $(TOP_ROUTE_VIEWS)/,dce_lane.lef dce_lane_slow.lib dce_lane_typ.lib dce_lane_fast.lib dce_lane_slow.clock dce_lane_fast.clock)
TOP_ROUTE_TCL = flow/top/open.tcl flow/top/libraries.tcl flow/top/wire_rc.tcl flow/top/clock_report.tcl $(TOP_SDC) $(TOP_ROUTE_FILES)

$(eval $(call top_stamp,scan,flow/top/scan.tcl $(TOP_ROUTE_TCL),$(TOP_THREADS) $(TOP_DONT_USE),$(TOP_BUILD)/4_place.odb))
$(eval $(call top_stamp,cts,flow/top/cts.tcl $(TOP_ROUTE_TCL),$(TOP_THREADS) $(TOP_DONT_USE),$(TOP_BUILD)/5_scan.odb))
$(eval $(call top_stamp,cts_repair,flow/top/cts_repair.tcl $(TOP_ROUTE_TCL),$(TOP_THREADS) $(TOP_DONT_USE),$(TOP_BUILD)/6_1_cts.odb))
$(eval $(call top_stamp,shift_repair,flow/top/shift_repair.tcl $(TOP_ROUTE_TCL),$(TOP_THREADS) $(TOP_DONT_USE),$(TOP_BUILD)/6_2_repaired.odb))
$(eval $(call top_stamp,global_route,flow/top/global_route.tcl $(TOP_ROUTE_TCL),$(TOP_THREADS) $(TOP_DONT_USE),$(TOP_BUILD)/6_3_shift.odb))

define top_route_stage
$(TOP_BUILD)/$(2): $(TOP_BUILD)/stamps/$(1).sha256 | $(TOP_ROUTE_FILES)
	@echo "== top $(1)"
	@mkdir -p $(TOP_BUILD)/logs
	@start=$$$$(date +%s); \
	env $(TOP_ROUTE_ENV) openroad -no_init -no_splash -exit -threads $(or $(3),$(TOP_THREADS)) flow/top/$(1).tcl \
	  > $(TOP_BUILD)/logs/$(1).log 2>&1 || { tail -30 $(TOP_BUILD)/logs/$(1).log; exit 1; }; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s" | tee -a $(TOP_BUILD)/logs/times.txt
endef

$(eval $(call top_route_stage,scan,5_scan.odb))
$(eval $(call top_route_stage,cts,6_1_cts.odb))
$(eval $(call top_route_stage,cts_repair,6_2_repaired.odb))
$(eval $(call top_route_stage,shift_repair,6_3_shift.odb))
# Repair on the global routes made from scratch (7_1_grt_repair.odb), which
# the fill stage reads
$(eval $(call top_stamp,grt_repair,flow/top/grt_repair.tcl $(TOP_ROUTE_TCL),$(TOP_THREADS) $(TOP_DONT_USE),$(TOP_BUILD)/7_1_grt.odb))
$(eval $(call top_stamp,fill,flow/top/fill.tcl $(TOP_ROUTE_TCL),$(TOP_THREADS),$(TOP_BUILD)/7_1_grt_repair.odb))
$(eval $(call top_stamp,route,flow/top/route.tcl $(TOP_ROUTE_TCL),$(TOP_ROUTE_THREADS),$(TOP_BUILD)/7_2_fill.odb))
# Repair of setup and hold on the routed and extracted top (7_4_eco.odb),
# which the final stage reads
$(eval $(call top_stamp,eco,flow/top/eco.tcl flow/top/extract.tcl $(TOP_ROUTE_TCL),$(TOP_ROUTE_THREADS) $(TOP_DONT_USE),$(TOP_BUILD)/7_3_route.odb))
$(eval $(call top_stamp,final,flow/top/final.tcl flow/top/extract.tcl $(TOP_ROUTE_TCL),$(TOP_ROUTE_THREADS),$(TOP_BUILD)/7_4_eco.odb))

$(eval $(call top_route_stage,global_route,7_1_grt.odb))
$(eval $(call top_route_stage,grt_repair,7_1_grt_repair.odb))
$(eval $(call top_route_stage,fill,7_2_fill.odb))
$(eval $(call top_route_stage,route,7_3_route.odb,$(TOP_ROUTE_THREADS)))
$(eval $(call top_route_stage,eco,7_4_eco.odb,$(TOP_ROUTE_THREADS)))
$(eval $(call top_route_stage,final,8_final.odb,$(TOP_ROUTE_THREADS)))
$(TOP_BUILD)/8_final.def $(TOP_BUILD)/8_final.v $(TOP_BUILD)/8_final.spef $(TOP_BUILD)/8_final.boxes: $(TOP_BUILD)/8_final.odb ;

# GDS: the DEF merged with the cells' and the lane's layouts
# The memories inside the lane have no layout and stay empty cells.
TOP_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
           $(foreach vt,L R,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_ROUTE_VIEWS)/dce_lane.lef
TOP_CELL_GDS = $(foreach vt,L R,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(abspath $(LANE_BUILD))/6_final.gds

$(TOP_BUILD)/8_final.gds: $(TOP_BUILD)/8_final.def $(LANE_BUILD)/6_final.gds
	@echo "== top gds"
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/klayout.lyt --lef-files $(abspath $(TOP_LEFS)) --reference-dir $(TOP_BUILD)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=dce_top -rd in_def=$(abspath $<) \
	  -rd in_files="$(TOP_CELL_GDS)" -rd seal_file="" -rd layer_map="" \
	  -rd out_file=$(abspath $(@:.gds=_tmp.gds)) -rd tech_file=$(abspath $(TOP_BUILD))/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/8_gds.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/8_gds.log; exit 1; }
	mv $(@:.gds=_tmp.gds) $@

# Hand-off views of the routed top (Liberty at each corner, abstract, SDC of
# each mode), each corner in a session of its own
TOP_FINAL_VIEW_DIR = $(TOP_BUILD)/final_views
TOP_FINAL_VIEW_FILES = $(addprefix $(TOP_FINAL_VIEW_DIR)/,dce_top.lef dce_top_slow.lib dce_top_typ.lib dce_top_fast.lib \
                       dce_top_func.sdc dce_top_shift.sdc)
$(eval $(call top_stamp,final_views,flow/top/views.tcl $(TOP_SDC) $(TOP_ROUTE_FILES),$(TOP_THREADS),$(TOP_BUILD)/8_final.odb $(TOP_BUILD)/8_final.spef))

top_final_view = env $(TOP_ROUTE_ENV) TOP_THREADS=$(TOP_THREADS) TOP_VIEW_INPUT=$(abspath $(TOP_BUILD))/8_final.odb \
  TOP_VIEW_SPEF=$(abspath $(TOP_BUILD))/8_final.spef TOP_VIEWS=$(abspath $(TOP_FINAL_VIEW_DIR)) TOP_VIEW_CORNER=$(1) \
  openroad -no_init -no_splash -exit -threads $(TOP_THREADS) flow/top/views.tcl \
  > $(TOP_BUILD)/logs/final_views_$(1).log 2>&1 || { tail -20 $(TOP_BUILD)/logs/final_views_$(1).log; exit 1; }

$(TOP_FINAL_VIEW_FILES) &: $(TOP_BUILD)/stamps/final_views.sha256
	@echo "== top hand-off views"
	@mkdir -p $(TOP_FINAL_VIEW_DIR) $(TOP_BUILD)/logs
	@start=$$(date +%s); \
	$(call top_final_view,slow); \
	$(call top_final_view,typ); \
	$(call top_final_view,fast); \
	echo "final views: $$(( $$(date +%s) - start )) s" | tee -a $(TOP_BUILD)/logs/times.txt

# Picture of the routed top
$(TOP_BUILD)/reports/8_final.png: $(TOP_BUILD)/8_final.boxes flow/top/image.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/top/image.py $< $@

# Scan shift simulation of the routed top with the routed lanes
# The lanes' chains are read from the lane's own report, and scan_clk drives
# both clock trees in test mode.
TOP_SCAN_NETLIST ?= $(TOP_BUILD)/8_final.v
TOP_SCAN_THREADS ?= 3
$(TOP_BUILD)/reports/scan_chains.txt: $(TOP_BUILD)/5_scan.odb ;

top-scan-sim: $(TOP_SCAN_NETLIST) $(TOP_BUILD)/reports/scan_chains.txt $(LANE_SCAN_NETLIST) $(LANE_BUILD)/reports/scan_chains.txt
	$(PYTHON_EXE) scripts/scan_shift_sim.py --top dce_top --clock scan_clk --netlist $(TOP_SCAN_NETLIST) \
	  --chains $(TOP_BUILD)/reports/scan_chains.txt --lane-netlist $(LANE_SCAN_NETLIST) \
	  --lane-chains $(LANE_BUILD)/reports/scan_chains.txt --work $(TOP_BUILD)/scan_sim \
	  --liberty "$(call asap7_libs,TT)" --models "$(wildcard tb/models/*.v)" --threads $(TOP_SCAN_THREADS)

# Worst setup and hold of each port group of the final top, in each mode
# (a report for the integration notes; it reads what the build has made and
# fails when the database, SPEF or a group's path is missing)
top-port-timing:
	@mkdir -p $(TOP_BUILD)/reports
	@for mode in func shift; do \
	  test -f $(TOP_BUILD)/8_final.odb -a -f $(TOP_BUILD)/8_final.spef || { echo "top-port-timing: no final database or SPEF in $(TOP_BUILD)"; exit 1; }; \
	  env $(TOP_ROUTE_ENV) PORT_TIMING_SDC=$(CURDIR)/flow/sdc/dce_top_$$mode.sdc PORT_TIMING_MODE=$$mode \
	    PORT_TIMING_OUTPUT=$(abspath $(TOP_BUILD))/reports/port_timing_$$mode.txt \
	    openroad -no_init -no_splash -exit -threads $(TOP_THREADS) scripts/port_timing.tcl \
	    > $(TOP_BUILD)/logs/port_timing_$$mode.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/port_timing_$$mode.log; exit 1; }; \
	  cat $(TOP_BUILD)/reports/port_timing_$$mode.txt; \
	done

.PHONY: top-port-timing
.PHONY: top-scan top-cts top-grt top-grt-repair top-route top-eco top-gds top-scan-sim top-final-views
top-final-views: $(TOP_FINAL_VIEW_FILES)
top-route: $(TOP_BUILD)/8_final.odb $(TOP_BUILD)/reports/8_final.png
top-gds: $(TOP_BUILD)/8_final.gds
top-eco: $(TOP_BUILD)/7_4_eco.odb
top-scan: $(TOP_BUILD)/5_scan.odb
top-cts: $(TOP_BUILD)/6_2_repaired.odb
top-grt: $(TOP_BUILD)/7_1_grt.odb
top-grt-repair: $(TOP_BUILD)/7_1_grt_repair.odb

# ECO revision of the top

# Base: the folder of the routed top's 8_final.odb and 8_final.spef
TOP_ECO_BASE ?= $(TOP_BUILD)
TOP_ECO_BUILD ?= build/top_eco_rev
# The revision runs alone after the base, with a route of its own
TOP_ECO_THREADS ?= $(TOP_ROUTE_THREADS)
TOP_ECO_LANE_VIEWS ?= $(TOP_ROUTE_VIEWS)
TOP_ECO_LANE_GDS ?= $(LANE_BUILD)/6_final.gds
TOP_ECO_LANE_FILES = $(addprefix $(TOP_ECO_LANE_VIEWS)/,dce_lane.lef dce_lane_slow.lib dce_lane_fast.lib \
                     dce_lane_slow.clock dce_lane_fast.clock)
TOP_ECO_SDC = $(TOP_ECO_BUILD)/sdc/dce_top_func.sdc

TOP_ECO_ENV = PROJECT_ROOT=$(CURDIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
              LANE_VIEWS=$(abspath $(TOP_ECO_LANE_VIEWS)) TOP_BUILD=$(abspath $(TOP_ECO_BUILD)) \
              TOP_DONT_USE="$(TOP_DONT_USE)"

# Content stamps, as for the base: a stage reruns only when the content of
# its inputs, settings or the stage before changes.
define top_eco_stamp
$(TOP_ECO_BUILD)/stamps/$(1).sha256: FORCE | $(3) $(TOP_ECO_SDC)
	@mkdir -p $$(@D)
	@for file in $(2) $(3); do test -f $$$$file || { echo "top eco $(1): $$$$file is missing"; exit 1; }; done
	@{ cat $(2) $(3) | sha256sum; echo '$(4)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "top eco $(1): inputs changed"; fi
endef

# Constraint copies with the ECO patches under eco/
$(TOP_ECO_BUILD)/sdc/%.sdc: flow/sdc/%.sdc eco/%.sdc.patch
	@mkdir -p $(@D)
	patch -s -o - $< eco/$*.sdc.patch > $@.tmp
	mv $@.tmp $@

# Copy of the routed base
$(eval $(call top_eco_stamp,base,,$(TOP_ECO_BASE)/8_final.odb $(TOP_ECO_BASE)/8_final.spef,$(TOP_ECO_BASE)))

$(TOP_ECO_BUILD)/0_base.odb: $(TOP_ECO_BUILD)/stamps/base.sha256
	@echo "== top eco: base from $(TOP_ECO_BASE)"
	cp $(TOP_ECO_BASE)/8_final.spef $(TOP_ECO_BUILD)/0_base.spef
	cp $(TOP_ECO_BASE)/8_final.odb $@
$(TOP_ECO_BUILD)/0_base.spef: $(TOP_ECO_BUILD)/0_base.odb ;

# Stages (own Tcl)
TOP_ECO_TCL = flow/top/open.tcl flow/top/libraries.tcl flow/top/wire_rc.tcl flow/top/clock_report.tcl \
              $(TOP_ECO_SDC) $(TOP_ECO_LANE_FILES)

$(eval $(call top_eco_stamp,move,flow/top_eco/move.tcl $(TOP_ECO_TCL),$(TOP_ECO_BUILD)/0_base.odb,$(TOP_ECO_THREADS) $(TOP_DONT_USE)))
$(eval $(call top_eco_stamp,route,flow/top_eco/route.tcl $(TOP_ECO_TCL),$(TOP_ECO_BUILD)/1_move.odb,$(TOP_ECO_THREADS)))
$(eval $(call top_eco_stamp,final,flow/top_eco/final.tcl flow/top/extract.tcl $(TOP_ECO_TCL),$(TOP_ECO_BUILD)/2_route.odb,$(TOP_ECO_THREADS)))

define top_eco_stage
$(TOP_ECO_BUILD)/$(2): $(TOP_ECO_BUILD)/stamps/$(1).sha256 | $(TOP_ECO_SDC) $(TOP_ECO_LANE_FILES)
	@echo "== top eco $(1)"
	@mkdir -p $(TOP_ECO_BUILD)/logs
	@start=$$$$(date +%s); \
	env $(TOP_ECO_ENV) openroad -no_init -no_splash -exit -threads $(TOP_ECO_THREADS) flow/top_eco/$(1).tcl \
	  > $(TOP_ECO_BUILD)/logs/$(1).log 2>&1 || { tail -30 $(TOP_ECO_BUILD)/logs/$(1).log; exit 1; }; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s" | tee -a $(TOP_ECO_BUILD)/logs/times.txt
endef

$(eval $(call top_eco_stage,move,1_move.odb))
$(eval $(call top_eco_stage,route,2_route.odb))
$(eval $(call top_eco_stage,final,8_final.odb))
$(TOP_ECO_BUILD)/8_final.def $(TOP_ECO_BUILD)/8_final.v $(TOP_ECO_BUILD)/8_final.spef: $(TOP_ECO_BUILD)/8_final.odb ;

# GDS: the DEF merged with the cells' and the lane's layouts
TOP_ECO_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L R,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_ECO_LANE_VIEWS)/dce_lane.lef
TOP_ECO_CELL_GDS = $(foreach vt,L R,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(abspath $(TOP_ECO_LANE_GDS))

$(TOP_ECO_BUILD)/8_final.gds: $(TOP_ECO_BUILD)/8_final.def | $(TOP_ECO_LANE_GDS)
	@echo "== top eco gds"
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output $(TOP_ECO_BUILD)/klayout.lyt --lef-files $(abspath $(TOP_ECO_LEFS)) --reference-dir $(TOP_ECO_BUILD)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=dce_top -rd in_def=$(abspath $<) \
	  -rd in_files="$(TOP_ECO_CELL_GDS)" -rd seal_file="" -rd layer_map="" \
	  -rd out_file=$(abspath $(@:.gds=_tmp.gds)) -rd tech_file=$(abspath $(TOP_ECO_BUILD))/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_ECO_BUILD)/logs/8_gds.log 2>&1 || { tail -20 $(TOP_ECO_BUILD)/logs/8_gds.log; exit 1; }
	mv $(@:.gds=_tmp.gds) $@

# Equivalence of the revision's netlist with the base's
TOP_ECO_EQUIV = $(PYTHON_EXE) scripts/eco_equiv.py --lane-lib $(TOP_ECO_LANE_VIEWS)/dce_lane_slow.lib \
                --liberty "$(call asap7_libs,TT)" --threads $(TOP_ECO_THREADS)

$(eval $(call top_eco_stamp,equiv,scripts/eco_equiv.py $(TOP_ECO_LANE_VIEWS)/dce_lane_slow.lib,$(TOP_ECO_BASE)/8_final.v $(TOP_ECO_BUILD)/8_final.v,$(TOP_ECO_THREADS)))

$(TOP_ECO_BUILD)/reports/equiv.txt: $(TOP_ECO_BUILD)/stamps/equiv.sha256
	@mkdir -p $(@D)
	$(TOP_ECO_EQUIV) --gold $(TOP_ECO_BASE)/8_final.v --gate $(TOP_ECO_BUILD)/8_final.v \
	  --work $(TOP_ECO_BUILD)/equiv --report $@.tmp
	mv $@.tmp $@

# Show that the check fails on a netlist with one port buffer turned into
# an inverter
top-eco-rev-equiv-test: $(TOP_ECO_BUILD)/8_final.v
	@mkdir -p $(TOP_ECO_BUILD)/equiv_broken
	$(PYTHON_EXE) scripts/eco_equiv.py --break $< $(TOP_ECO_BUILD)/equiv_broken/8_final.v
	@if $(TOP_ECO_EQUIV) --gold $(TOP_ECO_BASE)/8_final.v --gate $(TOP_ECO_BUILD)/equiv_broken/8_final.v \
	  --work $(TOP_ECO_BUILD)/equiv_broken/work --report $(TOP_ECO_BUILD)/equiv_broken/equiv.txt; then \
	  echo "top eco equivalence test: FAIL, the broken netlist passed"; exit 1; \
	else \
	  echo "top eco equivalence test: PASS, the broken netlist failed"; \
	fi

# Picture of the routed revision
$(TOP_ECO_BUILD)/reports/8_final.png: $(TOP_ECO_BUILD)/8_final.odb flow/top/boxes.tcl flow/top/image.py
	@mkdir -p $(@D)
	env BOXES_INPUT=$(TOP_ECO_BUILD)/8_final.odb BOXES_OUTPUT=$(TOP_ECO_BUILD)/8_final.boxes \
	  openroad -no_init -no_splash -exit flow/top/boxes.tcl > $(TOP_ECO_BUILD)/logs/boxes.log 2>&1 || { tail -20 $(TOP_ECO_BUILD)/logs/boxes.log; exit 1; }
	$(PYTHON_EXE) flow/top/image.py $(TOP_ECO_BUILD)/8_final.boxes $@

.PHONY: top-eco-rev top-eco-rev-equiv top-eco-rev-equiv-test signoff-top-eco
top-eco-rev: $(TOP_ECO_BUILD)/8_final.odb $(TOP_ECO_BUILD)/8_final.gds $(TOP_ECO_BUILD)/reports/equiv.txt $(TOP_ECO_BUILD)/reports/8_final.png
top-eco-rev-equiv: $(TOP_ECO_BUILD)/reports/equiv.txt

signoff-top-eco:
	signoff run signoff/dce_top_eco.toml -j $(SIGNOFF_JOBS)

# Hand-off views of the revision (Liberty at each corner, abstract, SDC of
# each mode), each corner in a session of its own, by the base's views script
# with the revision's functional constraints
TOP_ECO_VIEW_DIR = $(TOP_ECO_BUILD)/final_views
TOP_ECO_VIEW_FILES = $(addprefix $(TOP_ECO_VIEW_DIR)/,dce_top.lef dce_top_slow.lib dce_top_typ.lib dce_top_fast.lib \
                     dce_top_func.sdc dce_top_shift.sdc)
$(eval $(call top_eco_stamp,final_views,flow/top/views.tcl flow/sdc/dce_top_shift.sdc $(TOP_ECO_SDC) $(TOP_ECO_LANE_VIEWS)/dce_lane_typ.lib,$(TOP_ECO_BUILD)/8_final.odb $(TOP_ECO_BUILD)/8_final.spef,$(TOP_ECO_THREADS)))

top_eco_view = env $(TOP_ECO_ENV) TOP_THREADS=$(TOP_ECO_THREADS) TOP_VIEW_INPUT=$(abspath $(TOP_ECO_BUILD))/8_final.odb \
  TOP_VIEW_SPEF=$(abspath $(TOP_ECO_BUILD))/8_final.spef TOP_VIEWS=$(abspath $(TOP_ECO_VIEW_DIR)) TOP_VIEW_CORNER=$(1) \
  TOP_VIEW_FUNC_SDC=$(abspath $(TOP_ECO_SDC)) \
  openroad -no_init -no_splash -exit -threads $(TOP_ECO_THREADS) flow/top/views.tcl \
  > $(TOP_ECO_BUILD)/logs/final_views_$(1).log 2>&1 || { tail -20 $(TOP_ECO_BUILD)/logs/final_views_$(1).log; exit 1; }

$(TOP_ECO_VIEW_FILES) &: $(TOP_ECO_BUILD)/stamps/final_views.sha256
	@echo "== top eco hand-off views"
	@mkdir -p $(TOP_ECO_VIEW_DIR) $(TOP_ECO_BUILD)/logs
	@start=$$(date +%s); \
	$(call top_eco_view,slow); \
	$(call top_eco_view,typ); \
	$(call top_eco_view,fast); \
	echo "final views: $$(( $$(date +%s) - start )) s" | tee -a $(TOP_ECO_BUILD)/logs/times.txt

.PHONY: top-eco-rev-views
top-eco-rev-views: top-eco-rev $(TOP_ECO_VIEW_FILES)

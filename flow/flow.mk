# Floorplan, power grid and placement of RSCH in OpenROAD

FLOW_BUILD ?= $(BUILD)/$(DESIGN)
FLOW_NETLIST ?= $(FLOW_BUILD)/synth/$(DESIGN).v
FLOW_SYNTH_REPORT ?= $(FLOW_BUILD)/synth/$(DESIGN).cells.txt
FLOW_SDC ?= constraints/$(DESIGN)_flow.sdc
FLOW_REPORT_SDC ?= constraints/$(DESIGN)_func.sdc
FLOW_CONSTRAINTS := $(FLOW_SDC) $(FLOW_REPORT_SDC) $(wildcard constraints/$(DESIGN)_ports.sdc)
FLOW_LIBRARY := flow/rsch/setup.tcl $(wildcard flow/lib/*.tcl)
STAMPS := $(FLOW_BUILD)/stamps

export RSCH_BUILD := $(FLOW_BUILD)
export RSCH_NETLIST := $(FLOW_NETLIST)
export RSCH_SYNTH_REPORT := $(FLOW_SYNTH_REPORT)
export RSCH_SDC := $(FLOW_SDC)
export RSCH_REPORT_SDC := $(FLOW_REPORT_SDC)
export QT_QPA_PLATFORM := offscreen

# Each stage restarts from the database of the one before, and reruns only when the content of
# its inputs changes.
define run_stage
	@mkdir -p $(FLOW_BUILD)/logs
	set -o pipefail; openroad -threads $(THREADS) -no_init -exit flow/rsch/$(2) 2>&1 | tee $(FLOW_BUILD)/logs/$(1).log
endef

# Functional-mode timing of a saved stage
define report_stage
	set -o pipefail; RSCH_STAGE=$(1) openroad -threads $(THREADS) -no_init -exit flow/rsch/report.tcl 2>&1 \
	  | tee $(FLOW_BUILD)/logs/$(1)_report.log
endef

# Functional-mode timing of a stage from the clock tree on, one corner a session
define report_corner
	set -o pipefail; RSCH_STAGE=$(1) RSCH_CORNER=$(2) openroad -threads $(THREADS) -no_init -exit \
	  flow/rsch/report_corner.tcl 2>&1 | tee $(FLOW_BUILD)/logs/$(1)_report_$(2).log
endef

.PHONY: floorplan place cts grt route fill final gds views ci-place flow-stamps

floorplan: $(FLOW_BUILD)/2_floorplan.odb

place: $(FLOW_BUILD)/3_place.odb

cts: $(FLOW_BUILD)/4_cts.odb

grt: $(FLOW_BUILD)/5_1_grt.odb

route: $(FLOW_BUILD)/5_2_route.odb

fill: $(FLOW_BUILD)/5_3_fill.odb

final: $(FLOW_BUILD)/6_final.odb

gds: $(FLOW_BUILD)/6_final.gds

flow-stamps:

$(STAMPS)/2_1_floorplan: $(FLOW_NETLIST) flow-stamps
	flow/stamp.sh $@ $(FLOW_NETLIST) $(FLOW_SYNTH_REPORT) \
	  $(FLOW_CONSTRAINTS) $(FLOW_LIBRARY) flow/rsch/floorplan.tcl

$(STAMPS)/2_floorplan: flow-stamps
	flow/stamp.sh $@ $(FLOW_CONSTRAINTS) $(FLOW_LIBRARY) flow/rsch/pdn.tcl

$(STAMPS)/3_place: flow-stamps
	flow/stamp.sh $@ $(FLOW_CONSTRAINTS) $(FLOW_LIBRARY) flow/rsch/place.tcl flow/rsch/report.tcl

$(STAMPS)/4_cts: flow-stamps
	flow/stamp.sh $@ $(FLOW_CONSTRAINTS) $(FLOW_LIBRARY) flow/rsch/corners.tcl flow/rsch/cts.tcl \
	  flow/rsch/report_corner.tcl

$(STAMPS)/5_1_grt: flow-stamps
	flow/stamp.sh $@ $(FLOW_CONSTRAINTS) $(FLOW_LIBRARY) flow/rsch/corners.tcl flow/rsch/route.tcl \
	  flow/rsch/report_corner.tcl

$(STAMPS)/5_2_1_droute: flow-stamps
	flow/stamp.sh $@ $(FLOW_CONSTRAINTS) $(FLOW_LIBRARY) flow/rsch/corners.tcl flow/rsch/droute.tcl

$(STAMPS)/5_3_fill: flow-stamps
	flow/stamp.sh $@ $(FLOW_LIBRARY) flow/rsch/fill.tcl

$(STAMPS)/6_final: flow-stamps
	flow/stamp.sh $@ $(FLOW_CONSTRAINTS) $(FLOW_LIBRARY) flow/rsch/corners.tcl flow/rsch/final.tcl \
	  flow/rsch/extract.tcl flow/rsch/report_corner.tcl

$(FLOW_BUILD)/2_1_floorplan.odb: $(STAMPS)/2_1_floorplan
	$(call run_stage,2_1_floorplan,floorplan.tcl)

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/2_1_floorplan.odb $(STAMPS)/2_floorplan
	$(call run_stage,2_2_pdn,pdn.tcl)

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/2_floorplan.odb $(STAMPS)/3_place
	$(call run_stage,3_place,place.tcl)
	$(call report_stage,3_place) || { rm -f $@; exit 1; }

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/3_place.odb $(STAMPS)/4_cts
	$(call run_stage,4_cts,cts.tcl)
	$(call report_corner,4_cts,slow) || { rm -f $@; exit 1; }
	$(call report_corner,4_cts,fast) || { rm -f $@; exit 1; }

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/4_cts.odb $(STAMPS)/5_1_grt
	$(call run_stage,5_1_grt,route.tcl)
	$(call report_corner,5_1_grt,slow) || { rm -f $@; exit 1; }
	$(call report_corner,5_1_grt,fast) || { rm -f $@; exit 1; }

# Detailed route
$(FLOW_BUILD)/5_2_1_droute.odb: $(FLOW_BUILD)/5_1_grt.odb $(STAMPS)/5_2_1_droute
	$(call run_stage,5_2_1_droute,droute.tcl)

# Timing ECO on the detailed route's own extraction, placed and globally routed
$(STAMPS)/5_2_route_placed: flow-stamps
	flow/stamp.sh $@ $(FLOW_CONSTRAINTS) $(FLOW_LIBRARY) flow/rsch/corners.tcl flow/rsch/extract.tcl \
	  flow/rsch/eco.tcl

$(FLOW_BUILD)/5_2_1_droute_fast.spef: $(FLOW_BUILD)/5_2_1_droute.odb
	$(call extract_corners,5_2_1_droute)

$(FLOW_BUILD)/5_2_route_placed.odb: export RSCH_ECO_FROM := 5_2_1_droute
$(FLOW_BUILD)/5_2_route_placed.odb: $(FLOW_BUILD)/5_2_1_droute_fast.spef $(STAMPS)/5_2_route_placed
	$(call run_stage,5_2_route_placed,eco.tcl)

# Its detailed route, in fresh sessions
$(STAMPS)/eco_route: flow-stamps
	flow/stamp.sh $@ $(FLOW_LIBRARY) flow/rsch/corners.tcl flow/rsch/eco_route.tcl flow/eco_route.sh

$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/5_2_route_placed.odb $(STAMPS)/eco_route
	flow/eco_route.sh $(FLOW_BUILD) 5_2_route $(THREADS)

$(FLOW_BUILD)/5_3_fill.odb: $(FLOW_BUILD)/5_2_route.odb $(STAMPS)/5_3_fill
	$(call run_stage,5_3_fill,fill.tcl)

# Parasitics of a routed stage, one corner a session
define extract_corners
	for corner in slow fast; do \
	  RSCH_STAGE=$(1) RSCH_CORNER=$$corner openroad -threads $(THREADS) -no_init -exit flow/rsch/extract.tcl \
	    > $(FLOW_BUILD)/logs/$(1)_extract_$$corner.log 2>&1 || exit 1; \
	done
endef

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/5_3_fill.odb $(STAMPS)/6_final
	$(call run_stage,6_final,final.tcl)
	$(call extract_corners,6_final)
	$(call report_corner,6_final,slow) || { rm -f $@; exit 1; }
	$(call report_corner,6_final,fast) || { rm -f $@; exit 1; }

# GDS from the final DEF and the cells' layouts. The fakeram and fakeregfile macros have no
# layout in the kit, so their cells stay empty.
GDS_TECH := $(FLOW_BUILD)/objects/klayout.lyt
GDS_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach tag,R L,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	$(foreach macro,fakeram7_64x256 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
GDS_CELLS := $(foreach tag,R L,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(dir $(GDS_TECH))
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(GDS_TECH) \
	  --lef-files $(GDS_LEFS) --reference-dir $(FLOW_BUILD)
	set -o pipefail; GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(FLOW_BUILD)/6_final.def -rd in_files="$(GDS_CELLS)" -rd seal_file= \
	  -rd out_file=$(FLOW_BUILD)/6_final.tmp.gds -rd tech_file=$(GDS_TECH) -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_BUILD)/logs/6_gds.log
	mv $(FLOW_BUILD)/6_final.tmp.gds $@

# Hand-off views of the final stage: GDS, abstract, netlist, SPEF, the constraints of each mode
# and a timing view of each corner, one mode or corner a session. The checks are in handoff.mk.
VIEWS := $(FLOW_BUILD)/views
VIEW_MODES := func shift capture bist
VIEW_CORNERS := slow fast

views: $(FLOW_BUILD)/6_final.gds
	@mkdir -p $(VIEWS) $(FLOW_BUILD)/logs
	for corner in $(VIEW_CORNERS); do \
	  RSCH_CORNER=$$corner openroad -threads $(THREADS) -no_init -exit flow/rsch/views.tcl \
	    > $(FLOW_BUILD)/logs/6_views_$$corner.log 2>&1 || exit 1; \
	  cp $(FLOW_BUILD)/6_final_$$corner.spef $(VIEWS)/rsch_$$corner.spef; \
	done
	for mode in $(VIEW_MODES); do \
	  RSCH_MODE=$$mode openroad -threads $(THREADS) -no_init -exit flow/rsch/views.tcl \
	    > $(FLOW_BUILD)/logs/6_views_$$mode.log 2>&1 || exit 1; \
	done
	cp $(FLOW_BUILD)/6_final.gds $(VIEWS)/rsch.gds
	cp $(FLOW_BUILD)/6_final.lef $(VIEWS)/rsch.lef
	cp $(FLOW_BUILD)/6_final.v $(VIEWS)/rsch.v
	$(MAKE) views-check

runs/rsch_place.png: $(BUILD)/$(DESIGN)/3_place.odb
	cp $(BUILD)/$(DESIGN)/reports/3_place.png $@

runs/rsch_grt.png: $(BUILD)/$(DESIGN)/5_1_grt.odb
	cp $(BUILD)/$(DESIGN)/reports/5_1_grt.png $@

# Synthesis through placement, held to the floorplan and scan targets
ci-place: $(FLOW_BUILD)/3_place.odb
	python3 scripts/check_floorplan.py --settings flow/rsch/setup.tcl \
	  --floorplan $(FLOW_BUILD)/reports/2_1_floorplan.txt --def $(FLOW_BUILD)/3_place.def

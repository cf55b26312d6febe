# Release 1.1: functional ECO on the routed layout of release 1.0
# The Makefile no longer includes this file. It builds release 1.1 at commit 721d1e3, whose
# Makefile includes it.

# The 1.0 base, rebuilt from the committed files of the 1.0 release commit, at a pinned thread
# count, in its own folder. Its make decides what to redo, so it is always called, and it runs
# without this make's settings in its environment.
BASE_COMMIT := 59f21c52a566a0c692995f2aa95e2bad8598d938
BASE_THREADS := 12
BASE_SRC := $(BUILD)/base/src
BASE_BUILD := $(BASE_SRC)/build/$(DESIGN)
ECO_DIR := $(FLOW_BUILD)/eco

export RSCH_BASE_BUILD := $(BASE_BUILD)
export RSCH_ECO_FROM := 5_2_2_functional
export RSCH_ECO_NEW_CELLS := $(ECO_DIR)/new_cells.txt

# Registers that release 1.1 adds, as the synthesis names them
ADDED_REGISTERS := 'sq_relaxed[*]_reg' 'sq_no_snoop[*]_reg' relaxed_enable_reg no_snoop_enable_reg \
	'u_tlp_builder.s6_attr[*]_reg' 'u_tlp_builder.s7_attr[*]_reg' 'u_tlp_builder.s8_attr[*]_reg' \
	'u_tlp_builder.s9_attr[*]_reg' 'u_tlp_builder.s10_job[152]_reg' 'u_tlp_builder.s10_job[153]_reg' \
	'u_tlp_builder.job[152]_reg' 'u_tlp_builder.job[153]_reg' \
	'u_tlp_builder.u_job_queue.data[*][152]_reg' 'u_tlp_builder.u_job_queue.data[*][153]_reg'

ECO_LEFS := $(foreach tag,R L,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

.PHONY: base register-names

base: $(BASE_BUILD)/5_2_route_fast.spef

$(BASE_SRC)/Makefile:
	rm -rf $(BASE_SRC)
	mkdir -p $(BASE_SRC)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_SRC)

$(BASE_BUILD)/5_2_route.odb: $(BASE_SRC)/Makefile FORCE
	cd $(BASE_SRC) && env -i PATH="$$PATH" HOME="$$HOME" TMPDIR=/tmp TERM=dumb FLOW_HOME=$(FLOW_HOME) \
	  $(MAKE) route THREADS=$(BASE_THREADS)

# Parasitics of the base, one corner a session
$(BASE_BUILD)/5_2_route_fast.spef: $(BASE_BUILD)/5_2_route.odb
	for corner in slow fast; do \
	  RSCH_BUILD=$(BASE_BUILD) RSCH_STAGE=5_2_route RSCH_CORNER=$$corner \
	    openroad -threads $(THREADS) -no_init -exit flow/rsch/extract.tcl \
	    > $(BASE_BUILD)/logs/5_2_route_extract_$$corner.log 2>&1 || exit 1; \
	done

# Every register name of the 1.0 synthesis is kept, and only the listed ones are added
register-names: $(ECO_DIR)/register_names.txt

$(ECO_DIR)/register_names.txt: $(BASE_BUILD)/5_2_route.odb $(SYNTH_DIR)/rsch.v scripts/check_register_names.py
	@mkdir -p $(ECO_DIR)
	set -o pipefail; python3 scripts/check_register_names.py $(BASE_BUILD)/synth/rsch.v $(SYNTH_DIR)/rsch.v \
	  $(foreach pattern,$(ADDED_REGISTERS),--added $(pattern)) | tee $@.tmp
	mv $@.tmp $@

# Hand patches on 1.0 registers, mapped to cells
$(ECO_DIR)/rsch_attr_patch.v: flow/eco/rsch_attr_patch.sv flow/eco/patch_synth.tcl $(SYNTH_CELL_LIBS)
	@mkdir -p $(ECO_DIR)
	PATCH_DIR=$(ECO_DIR) TMPDIR=/tmp TERM=dumb yosys -q -l $(ECO_DIR)/patch_synth.log -c flow/eco/patch_synth.tcl

# Cones of the new registers from the 1.1 synthesis, and the patch cells
$(ECO_DIR)/cones.tcl: $(ECO_DIR)/register_names.txt $(ECO_DIR)/rsch_attr_patch.v scripts/eco_cones.py
	python3 scripts/eco_cones.py $(BASE_BUILD)/synth/rsch.v $(SYNTH_DIR)/rsch.v \
	  $(foreach lef,$(ECO_LEFS),--lef $(lef)) --patch $(ECO_DIR)/rsch_attr_patch.v --out $@.tmp \
	  | tee $(ECO_DIR)/cones.txt
	mv $@.tmp $@

$(STAMPS)/5_2_2_functional_placed: flow-stamps
	flow/stamp.sh $@ $(FLOW_CONSTRAINTS) $(FLOW_LIBRARY) flow/rsch/corners.tcl flow/rsch/functional_eco.tcl

$(STAMPS)/5_2_route_placed: flow-stamps
	flow/stamp.sh $@ $(FLOW_CONSTRAINTS) $(FLOW_LIBRARY) flow/rsch/corners.tcl flow/rsch/extract.tcl \
	  flow/rsch/eco.tcl

# The detailed route of either ECO stage
$(STAMPS)/eco_route: flow-stamps
	flow/stamp.sh $@ $(FLOW_LIBRARY) flow/rsch/corners.tcl flow/rsch/eco_route.tcl flow/eco_route.sh

# Functional ECO, placed and globally routed. Every 1.0 instance is checked against the base.
$(FLOW_BUILD)/5_2_2_functional_placed.odb: $(BASE_BUILD)/5_2_route_fast.spef $(ECO_DIR)/cones.tcl \
	  $(STAMPS)/5_2_2_functional_placed
	$(call run_stage,5_2_2_functional_placed,functional_eco.tcl)
	python3 scripts/check_frozen_cells.py $(BASE_BUILD)/5_2_route.def $(FLOW_BUILD)/5_2_2_functional_placed.def \
	  || { rm -f $@; exit 1; }

# Its detailed route, in fresh sessions (flow/eco_route.sh), checked against the base again
$(FLOW_BUILD)/5_2_2_functional.odb: $(FLOW_BUILD)/5_2_2_functional_placed.odb $(STAMPS)/eco_route
	flow/eco_route.sh $(FLOW_BUILD) 5_2_2_functional $(THREADS)
	python3 scripts/check_frozen_cells.py $(BASE_BUILD)/5_2_route.def $(FLOW_BUILD)/5_2_2_functional.def \
	  || { rm -f $@; exit 1; }

# Timing ECO on the functional ECO's own extraction, with every 1.0 instance untouched
$(FLOW_BUILD)/5_2_2_functional_fast.spef: $(FLOW_BUILD)/5_2_2_functional.odb
	$(call extract_corners,5_2_2_functional)

$(FLOW_BUILD)/5_2_route_placed.odb: $(FLOW_BUILD)/5_2_2_functional_fast.spef $(STAMPS)/5_2_route_placed
	$(call run_stage,5_2_route_placed,eco.tcl)
	python3 scripts/check_frozen_cells.py $(BASE_BUILD)/5_2_route.def $(FLOW_BUILD)/5_2_route_placed.def \
	  || { rm -f $@; exit 1; }

$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/5_2_route_placed.odb $(STAMPS)/eco_route
	flow/eco_route.sh $(FLOW_BUILD) 5_2_route $(THREADS)
	python3 scripts/check_frozen_cells.py $(BASE_BUILD)/5_2_route.def $(FLOW_BUILD)/5_2_route.def \
	  || { rm -f $@; exit 1; }

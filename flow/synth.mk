# Synthesis

SYNTH_DIR ?= $(BUILD)/$(DESIGN)/synth
NUM_SQ ?=
SYNTH_DELAY_PS ?= 800

KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_UNZIPPED := $(BUILD)/kit

# LVT logic and flops at the slow corner
SYNTH_CELL_LIBS := \
	$(KIT_UNZIPPED)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib \
	$(KIT_UNZIPPED)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib \
	$(KIT_UNZIPPED)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib \
	$(KIT_UNZIPPED)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib \
	$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Black boxes: the RVT clock gate that rsch_clock_gate instantiates, and the macros
SYNTH_BOX_LIBS := \
	$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	$(KIT_LIB_DIR)/fakeram7_64x256.lib \
	$(KIT_LIB_DIR)/fakeram_256x64.lib \
	$(KIT_LIB_DIR)/fakeregfile_128x64.lib \
	$(KIT_LIB_DIR)/fakeregfile_64x64.lib

# The macros' behavioural models in rtl/models are for simulation only
SYNTH_RTL := $(sort $(wildcard rtl/*.sv))

export SYNTH_DIR NUM_SQ SYNTH_DELAY_PS SYNTH_RTL SYNTH_CELL_LIBS SYNTH_BOX_LIBS

.PHONY: synth FORCE
FORCE:

synth: $(SYNTH_DIR)/rsch.v

$(KIT_UNZIPPED)/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.tmp
	mv $@.tmp $@

$(SYNTH_DIR)/inputs.stamp: $(SYNTH_CELL_LIBS) FORCE
	@flow/stamp.sh $@ $(SYNTH_RTL) flow/synth/synth.tcl $(SYNTH_CELL_LIBS) $(SYNTH_BOX_LIBS) \
		NUM_SQ=$(NUM_SQ) SYNTH_DELAY_PS=$(SYNTH_DELAY_PS)

# ABC needs a terminal type and a writable temporary folder
$(SYNTH_DIR)/rsch.v: $(SYNTH_DIR)/inputs.stamp
	TMPDIR=/tmp TERM=dumb yosys -q -l $(SYNTH_DIR)/synth.log -c flow/synth/synth.tcl
	@cat $(SYNTH_DIR)/rsch.cells.txt

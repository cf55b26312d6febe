# RSCH build

SHELL := /bin/bash
DESIGN := rsch
BUILD := build
export THREADS ?= 8
export FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

.PHONY: all test ci model signoff clean

all: test

include flow/synth.mk
include flow/flow.mk
include flow/checks.mk
include flow/handoff.mk

model:
	bash model/run_models.sh

# What every landing must pass
ci:
	python3 -m pytest -q tests
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/ci/function
	$(MAKE) ci-place
	$(MAKE) own-checks
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/$(DESIGN)/3_place.odb -j $(THREADS) --out $(BUILD)/ci/early
	@echo "ci: 5 passed, 0 failed"

test:
	python3 -m pytest -q tests

# The whole block from a clean checkout to GDS, then the sign-off command, the own scripts, the
# hand-off views with their checks and the BIST simulation on the final netlist.
# The views and the BIST simulation read only the final stage, so they run beside the sign-off
# command on SIDE_THREADS cores each, with their output in build/logs.
# Every step runs, and the target fails if any of them does.
SIDE_THREADS ?= 3
signoff:
	$(MAKE) gds
	@mkdir -p $(BUILD)/logs; status=0; \
	$(MAKE) views THREADS=$(SIDE_THREADS) > $(BUILD)/logs/views.log 2>&1 & views=$$!; \
	$(MAKE) bist-netlist-sim THREADS=$(SIDE_THREADS) > $(BUILD)/logs/bist_netlist_sim.log 2>&1 & bist=$$!; \
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD) -j $(THREADS) --record \
	  --out $(BUILD)/signoff/$(DESIGN) || status=1; \
	$(MAKE) scan-shift-sim || status=1; \
	$(MAKE) x-reset-sim || status=1; \
	$(MAKE) scan-enable-timing || status=1; \
	$(MAKE) own-checks || status=1; \
	wait $$views || { status=1; echo "views: failed, see $(BUILD)/logs/views.log"; }; \
	grep -h '^sdc_readback:\|^compare_views\|^views' $(BUILD)/logs/views.log || true; \
	wait $$bist || { status=1; echo "bist-netlist-sim: failed, see $(BUILD)/logs/bist_netlist_sim.log"; }; \
	tail -3 $(BUILD)/logs/bist_netlist_sim.log; \
	exit $$status

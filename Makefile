# RSCH build

SHELL := /bin/bash
DESIGN := rsch
BUILD := build
export THREADS ?= 8
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all test ci model signoff clean

all: test

include flow/synth.mk
include flow/flow.mk
include flow/checks.mk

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

# RSCH build

SHELL := /bin/bash
DESIGN := rsch
BUILD := build
export THREADS ?= 8

.PHONY: all test ci model signoff clean

all: test

include flow/synth.mk
include flow/flow.mk

model:
	bash model/run_models.sh

test:
	python3 -m pytest -q tests

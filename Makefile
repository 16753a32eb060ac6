# toliara-pbs: make targets for the testbench, the model, the flow and sign-off
SHELL := /bin/bash
PYTHON ?= python3
BUILD := build
TOP := pbs_core
SIGNOFF_CONFIG := signoff/$(TOP).toml

.PHONY: help model-test cases bench signoff-function early ci clean

help:
	@echo "targets: model-test cases bench synth floorplan place cts route final views early check signoff ci"

# reference model and generated cases
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

# testbench on the RTL
bench:
	bash tb/run.sh

-include flow.mk

# sign-off checks that need only the sources
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/function

# constraints and taps on the placed layout, both modes
early: $(BUILD)/flow/$(TOP)/4_detail_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< -j $(THREADS) --out $(BUILD)/signoff/early

# what continuous integration runs, in order of cost
ci: model-test signoff-function place check-floorplan check-tech early

clean:
	rm -rf $(BUILD)/*

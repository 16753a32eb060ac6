# toliara-pbs: make targets for the testbench, the model, the flow and sign-off
SHELL := /bin/bash
PYTHON ?= python3
BUILD := build
TOP := pbs_core
SIGNOFF_CONFIG := signoff/$(TOP).toml

.PHONY: help model-test cases bench ci early signoff clean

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

clean:
	rm -rf $(BUILD)/*

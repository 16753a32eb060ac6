# toliara-pbs: make targets for the testbench, the model, the flow and sign-off
SHELL := /bin/bash
PYTHON ?= python3
BUILD := build
TOP := pbs_core
SIGNOFF_CONFIG := signoff/$(TOP).toml

.PHONY: help model-test cases bench xcheck signoff-function early ci clean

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

# four-state simulation: no control output unknown after reset
xcheck: $(BUILD)/xcheck/xcheck.log

$(BUILD)/xcheck/files.f: design.json
	@mkdir -p $(@D)
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $@
	ls tb/models/*.v tb/models/*.sv >> $@
	echo tests/xcheck/pbs_core_xcheck_tb.sv >> $@

$(BUILD)/xcheck/xcheck.log: $(BUILD)/xcheck/files.f tests/xcheck/pbs_core_xcheck_tb.sv $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
	$(call four_state_sim,pbs_core_xcheck_tb,$<) > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	grep -q "XCHECK PASS" $@.tmp
	mv $@.tmp $@

# sign-off checks that need only the sources
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function

# constraints and taps on the placed layout, both modes
early: $(BUILD)/flow/$(TOP)/4_detail_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< -j $(THREADS) --out $(BUILD)/signoff/early

# what continuous integration runs, in order of cost
ci: model-test xcheck signoff-function final check-floorplan check-tech check-route early

clean:
	rm -rf $(BUILD)/*

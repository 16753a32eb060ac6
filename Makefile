# toliara-pbs: make targets for the testbench, the model, the flow and sign-off
SHELL := /bin/bash
PYTHON ?= python3
BUILD := build
TOP := pbs_core
SIGNOFF_CONFIG := signoff/$(TOP).toml

# the block as the flow library takes it
DESIGN := $(TOP)
LANES ?= 2
SYNTH_PARAMETERS = LANES=$(LANES)
DESIGN_JSON ?= design.json

# Release 1.1 is release 1.0's layout with ECO 1 (eco/eco1/README.rst), and release 1.2 is
# release 1.1's layout with ECO 2 (eco/eco2/README.rst).
ECO ?= eco2
ECO_CONFIG := signoff/$(TOP)_$(ECO).toml

.PHONY: help model-test cases bench toggle-coverage toggle-report xcheck formal eco-formal signoff-function early check-flow equiv signoff signoff-1.0 signoff-1.1 eco1 eco2 eco-signoff-function eco-own-bench ci clean

help:
	@echo "targets: model-test cases bench toggle-coverage formal synth floorplan place cts route final views early check-flow equiv scan-shift clock-skew check-model check-view-constraints check-abstract check-rc check-margins signoff-1.0"
	@echo "ECO 2 (release 1.2, on ECO 1's layout): eco2 (the ECO through its GDS), eco-TARGET (a flow target in the ECO's folder, as eco-views), eco-signoff-function, eco-own-bench, eco-formal, signoff (release 1.2), ci"
	@echo "earlier releases: eco1, signoff-1.1, signoff-1.0"

# reference model and generated cases
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

# testbench on the RTL
bench:
	bash tb/run.sh

# Toggle coverage of the RTL over every bench run, outside CI because of its time. The testbench
# and the macro models are built without coverage (tb/toggle.vlt), and the width limit is above
# the widest signal of the RTL, so that none is skipped. The bits that synthesis ties to a
# constant are listed first, so that the report can give the points that can toggle apart.
TOGGLE_DIR := $(BUILD)/toggle
TOGGLE_BUILD_ARGS := --coverage-toggle --coverage-max-width 8192 tb/toggle.vlt
toggle-coverage:
	rm -rf $(TOGGLE_DIR)
	@mkdir -p $(TOGGLE_DIR)/runs
	$(PYTHON) scripts/toggle_constants.py --work $(TOGGLE_DIR)/constants --out $(TOGGLE_DIR)/constants.txt
	$(PYTHON) -c 'import json, sys; runs = json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]; \
	  other = [run for run in runs if not run.startswith("+test=") or " " in run]; \
	  other and sys.exit(f"bench runs that tb/run.sh cannot run by name: {other}"); \
	  print("\n".join(run[len("+test="):] for run in runs))' > $(TOGGLE_DIR)/runs.txt
	build=1; status=0; \
	for run in $$(cat $(TOGGLE_DIR)/runs.txt); do \
	  BUILD=$$build BENCH_OUT=$(TOGGLE_DIR)/bench BUILD_ARGS="$(TOGGLE_BUILD_ARGS)" \
	    BENCH_ARGS=+verilator+coverage+file+$(TOGGLE_DIR)/runs/$$run.dat bash tb/run.sh $$run || status=1; \
	  test -x $(TOGGLE_DIR)/bench/obj/pbs_core_tb || exit 1; \
	  build=0; \
	done; exit $$status
	$(MAKE) --no-print-directory toggle-report

# the merge and the report alone, from the data of the last toggle-coverage
TOGGLE_DATA = $$(sed 's|.*|$(TOGGLE_DIR)/runs/&.dat|' $(TOGGLE_DIR)/runs.txt)
toggle-report:
	rm -f $(TOGGLE_DIR)/merged.dat $(TOGGLE_DIR)/report.txt $(TOGGLE_DIR)/signals.txt
	test -s $(TOGGLE_DIR)/runs.txt
	verilator_coverage --write $(TOGGLE_DIR)/merged.dat $(TOGGLE_DATA)
	$(PYTHON) scripts/toggle_report.py --merged $(TOGGLE_DIR)/merged.dat --runs $(TOGGLE_DATA) \
	  --constants $(TOGGLE_DIR)/constants.txt --report $(TOGGLE_DIR)/report.txt --signals $(TOGGLE_DIR)/signals.txt

-include flow.mk

# own proofs (tests/formal/README.rst); only a successful proof passes, and every proof runs
FORMAL_DIR ?= $(BUILD)/formal
FORMAL_RTL := $(FORMAL_DIR)/rtl
FORMAL_SRC ?= rtl
FORMAL_TOP_SED ?=
FORMAL_PROOFS := decomposer_ce in_port_shift in_port_tail mask_rules inverse_spacing mac_read out_port_toggle
formal:
	rm -rf $(FORMAL_RTL)
	@mkdir -p $(FORMAL_RTL)
	sed '/^  \/\/ checks$$/,/^endmodule/{/^endmodule/!d}' $(FORMAL_SRC)/pbs_decomposer.sv > $(FORMAL_RTL)/pbs_decomposer.sv
	sed '/^  \/\/ side-band checks$$/,/^endmodule/{/^endmodule/!d}' $(FORMAL_SRC)/pbs_mac.sv > $(FORMAL_RTL)/pbs_mac.sv
	sed '/^  \/\/ protocol checks$$/,/^endmodule/{/^endmodule/!d}' $(FORMAL_SRC)/pbs_sequencer.sv > $(FORMAL_RTL)/pbs_sequencer.sv
	sed '/^    assert property/,/\$$error/d' $(FORMAL_SRC)/pbs_in_port.sv > $(FORMAL_RTL)/pbs_in_port.sv
	sed '/^  assert property/,/\$$error/d' $(FORMAL_SRC)/pbs_out_port.sv > $(FORMAL_RTL)/pbs_out_port.sv
	cp $(FORMAL_SRC)/pbs_clock_gate.sv $(FORMAL_SRC)/pbs_rf_2p.sv $(FORMAL_SRC)/pbs_fft_digits.sv tb/models/ICGx1_ASAP7_75t_R.sv $(FORMAL_RTL)/
	! grep -n 'assert property' $(FORMAL_RTL)/*.sv
	sed -f tests/formal/in_port_shift_mutant.sed $(FORMAL_RTL)/pbs_in_port.sv > $(FORMAL_RTL)/pbs_in_port_mutant.sv
	sed -f tests/formal/in_port_tail_mutant.sed $(FORMAL_RTL)/pbs_in_port.sv > $(FORMAL_RTL)/pbs_in_port_tail_mutant.sv
	sed -f tests/formal/mac_read_mutant.sed $(FORMAL_RTL)/pbs_mac.sv > $(FORMAL_RTL)/pbs_mac_mutant.sv
	sed -f tests/formal/out_port_toggle_mutant.sed $(FORMAL_RTL)/pbs_out_port.sv > $(FORMAL_RTL)/pbs_out_port_mutant.sv
	test $$(diff $(FORMAL_RTL)/pbs_in_port.sv $(FORMAL_RTL)/pbs_in_port_mutant.sv | grep -c '^>') -eq 2
	test $$(diff $(FORMAL_RTL)/pbs_in_port.sv $(FORMAL_RTL)/pbs_in_port_tail_mutant.sv | grep -c '^>') -eq 2
	test $$(diff $(FORMAL_RTL)/pbs_mac.sv $(FORMAL_RTL)/pbs_mac_mutant.sv | grep -c '^>') -eq 2
	test $$(diff $(FORMAL_RTL)/pbs_out_port.sv $(FORMAL_RTL)/pbs_out_port_mutant.sv | grep -c '^>') -eq 2
	status=0; for proof in $(FORMAL_PROOFS); do \
	  rm -rf $(FORMAL_DIR)/$$proof && mkdir -p $(FORMAL_DIR)/$$proof && \
	  cp $(FORMAL_RTL)/*.sv tests/formal/*.sv tests/formal/*.v tests/formal/$$proof.sby $(FORMAL_DIR)/$$proof/ && \
	  $(if $(FORMAL_TOP_SED),sed -i '$(FORMAL_TOP_SED)' $(FORMAL_DIR)/$$proof/*_top.sv &&) \
	  (cd $(FORMAL_DIR)/$$proof && sby -f $$proof.sby > sby.log 2>&1); \
	  grep "DONE (" $(FORMAL_DIR)/$$proof/sby.log || tail -5 $(FORMAL_DIR)/$$proof/sby.log; \
	  grep -q "DONE (PASS" $(FORMAL_DIR)/$$proof/sby.log || status=1; \
	done; exit $$status

# four-state simulation: no control output unknown after reset
xcheck: $(BUILD)/xcheck/xcheck.log

$(BUILD)/xcheck/files.f: $(DESIGN_JSON)
	@mkdir -p $(@D)
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["files"]))' > $@
	ls tb/models/*.v tb/models/*.sv >> $@
	echo tests/xcheck/pbs_core_xcheck_tb.sv >> $@

$(BUILD)/xcheck/xcheck.log: $(BUILD)/xcheck/files.f tests/xcheck/pbs_core_xcheck_tb.sv $(RTL_FILES)
	$(call four_state_sim,pbs_core_xcheck_tb,$<) > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	grep -q "XCHECK PASS" $@.tmp
	mv $@.tmp $@

# sign-off checks that need only the sources
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function

# the same under the ECO's configuration, on the patched sources
eco-signoff-function: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/$(ECO)_function

eco1:
	$(MAKE) --no-print-directory ECO=eco1 eco

eco2: eco

# the own proofs on the patched RTL, with the proofs' wrappers brought to the ECO's unit ports
eco-formal: eco-src
	$(MAKE) --no-print-directory formal FORMAL_SRC=$(ECO_SRC)/rtl FORMAL_DIR=$(BUILD)/$(ECO)/formal FORMAL_TOP_SED='$(ECO_FORMAL_SED)'

# Bench runs of the patched bench that look inside the core, and so stand outside the sign-off
# command's bench (eco/$(ECO)/eco.mk names them). The patched sources get a design description
# of their own, without the define that leaves those runs out.
ECO_OWN_DIR := $(BUILD)/$(ECO)/own_bench
eco-own-bench: eco-src
	test -n "$(ECO_OWN_RUNS)"
	$(PYTHON) -c 'import json; d = json.load(open("$(ECO_DESIGN_JSON)")); p = "$(BUILD)/$(ECO)/src/"; \
	  d = json.loads(json.dumps(d).replace(p, "")); d["bench"].pop("defines", None); \
	  json.dump(d, open(p + "design.json", "w"), indent=2)'
	ln -sfn $(CURDIR)/tests $(BUILD)/$(ECO)/src/tests
	for lanes in 2 1; do \
	  BENCH_OUT=$(CURDIR)/$(ECO_OWN_DIR)/lanes$$lanes BUILD_ARGS=-GLANES=$$lanes bash $(BUILD)/$(ECO)/src/tb/run.sh $(ECO_OWN_RUNS) || exit 1; \
	done

# constraints and taps on the placed layout, both modes
early: $(BUILD)/flow/$(TOP)/4_detail_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< -j $(THREADS) --out $(BUILD)/signoff/early

# The final layout against the flow's gate: constraints that match nothing, unconstrained
# endpoints, macros, supplies, routes, router violations and slack, in both modes at both corners.
GATE_DIR := $(BUILD)/gate
GATE_STAGE_LOGS ?=
check-flow: $(STAGE_DIR)/6_final.def
	@mkdir -p $(GATE_DIR)
	for mode in func shift; do \
	  $(STAGE_ENV) GATE_MODE=$$mode GATE_SDC=constraints/$(TOP)_$$mode.sdc GATE_REPORT=$(GATE_DIR)/$$mode.rpt \
	  $(PNR) scripts/check_flow.tcl > $(GATE_DIR)/$$mode.log 2>&1 || { tail -20 $(GATE_DIR)/$$mode.log; exit 1; }; \
	done
	$(PYTHON) scripts/check_flow.py --stage-dir $(STAGE_DIR) --design $(TOP) $(if $(GATE_STAGE_LOGS),--logs $(GATE_STAGE_LOGS)) \
	--session $(GATE_DIR)/func.rpt $(GATE_DIR)/shift.rpt --pending signoff/pending --unmatched $(SDC_UNMATCHED)

# the final netlist, with scan chains, clock tree and hold buffers, proved equal to the RTL through
# the synthesized netlist
SCAN_CONTROLS := $(shell sed -n 's/^set scan_control_ports {\(.*\)}/\1/p' $(BLOCK_DIR)/setup.tcl)
SCAN_OUTPUTS := $(shell sed -n 's/^set scan_out_bus //p' $(BLOCK_DIR)/setup.tcl)
# Both resets are held asserted at the start for the longer minimum length of the two, 8 core
# cycles. Without them the routed netlist can power up in states that the RTL lacks.
RESETS_HELD := $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join("%s=%d" % (r["port"], r["active"] == "high") for r in [d["reset"]] + d["more_resets"]))')
RESET_CYCLES := 8
equiv: $(STAGE_DIR)/6_final.def
	$(call equiv_check,$(SYNTH_DIR)/$(TOP).v,$(STAGE_DIR)/6_final.v,$(BUILD)/equiv,$(SYNTH_DIR)/stages)

# Whole sign-off of release 1.1: release 1.0 built to GDS, ECO 1 on it with its views, then the
# sign-off command under the ECO's configuration and the own checks that apply to the ECO's
# layout side by side; the own checks' output is printed after the command's. The power report
# reads the command's report, so it runs last. Every check runs, and any miss fails the target.
# The command records its figures in runs/signoff.csv. The flow's stage margins and the global
# route's correlation judge the stages of a full build, which the ECO does not run again.
SIGNOFF_JOBS ?= $(THREADS)
OWN_CHECKS := check-sources xcheck formal check-floorplan check-tech check-route check-correlation check-rc check-margins \
	check-flow equiv scan-shift clock-skew check-model check-view-constraints check-abstract
ECO_OWN_CHECKS := check-eco-frozen eco-check-sources eco-xcheck formal eco-formal eco-own-bench eco-check-floorplan eco-check-tech eco-check-route \
	eco-check-rc eco-check-flow eco-equiv eco-scan-shift eco-clock-skew eco-check-model eco-check-view-constraints eco-check-abstract
ECO_SIGNOFF_REPORT := $(BUILD)/signoff/$(TOP)_$(ECO)/report.json
signoff: eco eco-views
	@mkdir -p $(BUILD)/$(ECO)/own_checks
	{ status=0; for check in $(ECO_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || { echo "MISS  $$check"; status=1; }; done; \
	  exit $$status; } > $(BUILD)/$(ECO)/own_checks/own_checks.log 2>&1 & own=$$!; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --record; status=$$?; \
	wait $$own || status=1; \
	echo "own checks ($(BUILD)/$(ECO)/own_checks/own_checks.log):"; cat $(BUILD)/$(ECO)/own_checks/own_checks.log; \
	$(MAKE) --no-print-directory eco-power-report SIGNOFF_REPORT=$(ECO_SIGNOFF_REPORT) || { echo "MISS  power-report"; status=1; }; \
	exit $$status

# whole sign-off of release 1.1, as its release run made it
signoff-1.1:
	$(MAKE) --no-print-directory ECO=eco1 signoff

# whole sign-off of release 1.0, as its release run made it
OWN_LOG := $(BUILD)/own_checks/own_checks.log
signoff-1.0: final views
	@mkdir -p $(dir $(OWN_LOG))
	{ status=0; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || { echo "MISS  $$check"; status=1; }; done; \
	  exit $$status; } > $(OWN_LOG) 2>&1 & own=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record; status=$$?; \
	wait $$own || status=1; \
	echo "own checks ($(OWN_LOG)):"; cat $(OWN_LOG); \
	$(MAKE) --no-print-directory power-report || { echo "MISS  power-report"; status=1; }; \
	exit $$status

# What continuous integration runs: the function checks of release 1.0 and of the current ECO
# beside the layouts, release 1.0's and then the ECO's (which builds the ECOs before it), each
# group in order of cost. Both groups always run to their
# end, and the function group's output follows the layout group's.
CI_FUNCTION := model-test xcheck formal eco-formal signoff-function ci-eco-signoff-function eco-own-bench
CI_LAYOUT := final check-floorplan check-tech check-route early check-flow equiv \
	eco check-eco-frozen eco-xcheck eco-check-floorplan eco-check-tech eco-check-route eco-scan-shift eco-early eco-check-flow eco-equiv
.PHONY: ci-function ci-layout ci-eco-signoff-function
# The patched copy is made before the groups start, since both read it and the function group
# must not check it again while the layout group does.
ci:
	@mkdir -p $(BUILD)
	$(MAKE) --no-print-directory eco-src
	$(MAKE) --no-print-directory -k ci-function > $(BUILD)/ci_function.log 2>&1 & function=$$!; \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory -k ci-layout; status=$$?; \
	wait $$function || status=1; \
	echo "function checks ($(BUILD)/ci_function.log):"; cat $(BUILD)/ci_function.log; \
	echo "ci: $$(( $$(date +%s) - start )) s"; \
	exit $$status
ci-function: $(CI_FUNCTION)
ci-layout: $(CI_LAYOUT)
ci-eco-signoff-function:
	test -f $(BUILD)/$(ECO)/src/.applied
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/$(ECO)_function

clean:
	rm -rf $(BUILD)/*

# commands of the tools that run each step; flow.mk names none of them

THREADS ?= 6

SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
PNR = laypnr -threads $(THREADS) -no_splash -exit
SIM = poppy
EQUIV = eqcheck
VIEWER = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# four-state simulation of a testbench top from a file list
four_state_sim = poppy sim --threads 2 --top $(1) -f $(2)

# The timer's codes for a constraint that matches nothing: an object not found, a list that a
# filter empties, a command or exception left with nothing and a clock on no pin.
SDC_UNMATCHED = STA-0349 STA-0351 STA-0354 STA-0355 STA-0361 STA-0363 STA-0366 STA-0471 STA-0472 STA-0473 \
	STA-3397 STA-3486 STA-9730 STA-9731

# Equivalence of the final netlist with the RTL, in two proofs that share the synthesized netlist:
# the RTL against it, guided by the synthesis stages, then it against the final netlist, gate to
# gate. $(1) synthesized netlist, $(2) final netlist, $(3) folder, $(4) synthesis stages.
# eqcheck refuses a path through a link and inputs in its own folder, so each proof runs in the real
# path of its folder with its inputs in in/. Scan outputs come off every design, the scan controls
# are held low, both proofs always run and each must exit 0.
EQUIV_WALL_S ?= 1200
EQUIV_THREADS ?= 4
EQUIV_MEMORY_GB ?= 10
define equiv_check
	rm -rf $(3)
	mkdir -p $(3)/rtl/in
	gatesyn ref --top $(DESIGN) $(addprefix -G ,$(SYNTH_PARAMETERS)) $(addprefix --lib ,$(shell cat $(TECH_DIR)/synthesis_libs.txt)) \
	  $(addprefix --remove-port ,$(SCAN_OUTPUTS)) --findings $(3)/rtl/in/findings.txt -o $(3)/rtl/in/ref.v $(RTL_FILES) \
	  > $(3)/ref.log 2>&1 || { tail -20 $(3)/ref.log; exit 1; }
	$(PYTHON) tools/equiv_job.py --folder $(3) --synthesized $(1) --final $(2) --top $(DESIGN) \
	  --libs $(TECH_DIR)/synthesis_libs.txt --clock $(CLOCK_PORTS) --hold $(addsuffix =0,$(SCAN_CONTROLS)) \
	  --remove-port $(SCAN_OUTPUTS) --hints $(4) --reset $(RESETS_HELD) --reset-cycles $(RESET_CYCLES) \
	  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) --memory $(EQUIV_MEMORY_GB)
	status=0; \
	for step in rtl layout; do \
	  (cd $$(realpath $(3)/$$step) && /usr/bin/time -o run_time.txt -f "eqcheck $$step %e s %M kB" \
	    eqcheck --config job.yaml > eqcheck.log 2>&1) || status=1; \
	  echo "$$step: $$(grep -a 'Verdict' $(3)/$$step/eqcheck.log || echo 'no verdict')"; \
	  cat $(3)/$$step/run_time.txt; \
	done; \
	exit $$status
endef

# the equivalence checker's rounds that sort a functional ECO's changed endpoints
ECO_PROVE_SCRIPT = tools/eco_prove.py
ECO_PROVE = $(PYTHON) $(ECO_PROVE_SCRIPT) --threads 4

# commands of the tools that run each step; flow.mk names none of them

THREADS ?= 8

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

# Equivalence of a netlist with the RTL: $(1) netlist, $(2) folder, $(3) synthesis stages for hints.
# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the folder's
# real path with the reference and the netlist's copy in in/. Scan outputs come off both, the scan
# controls are held low, and only exit 0 passes.
EQUIV_WALL_S ?= 3600
EQUIV_THREADS ?= 2
EQUIV_MEMORY_GB ?= 9
define equiv_check
	rm -rf $(2)
	mkdir -p $(2)/in
	gatesyn ref --top $(DESIGN) -G LANES=$(LANES) $(addprefix --lib ,$(shell cat $(TECH_DIR)/synthesis_libs.txt)) \
	  $(addprefix --remove-port ,$(SCAN_OUTPUTS)) --findings $(2)/in/findings.txt -o $(2)/in/ref.v $(RTL_FILES) \
	  > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
	$(PYTHON) tools/equiv_job.py --folder $(2) --netlist $(1) --top $(DESIGN) --libs $(TECH_DIR)/synthesis_libs.txt \
	  --clock $(CLOCK_PORTS) --hold $(addsuffix =0,$(SCAN_CONTROLS)) --remove-port $(SCAN_OUTPUTS) --hints $(3) \
	  --reset $(RESETS_HELD) --reset-cycles $(RESET_CYCLES) \
	  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) --memory $(EQUIV_MEMORY_GB)
	cd $$(realpath $(2)) && /usr/bin/time -o run_time.txt -f 'eqcheck %e s %M kB' eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep -a 'Verdict' eqcheck.log; cat run_time.txt; exit $$status
endef

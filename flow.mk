# Flow stages from the technology set-up through the hand-off views. Each stage reruns only when the
# content of its inputs changes: its .sum file lists their checksums and is rewritten only when one
# differs.

# A layout is known to repeat exactly at a fixed thread count, and the recorded layouts were
# built at six.
THREADS ?= 6
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
KLAYOUT ?= klayout
OPENROAD ?= openroad

include tools/tools.mk

# the block's make file names it and its RTL parameters
ifndef DESIGN
$(error DESIGN is not set: the block's make file names its top module before it includes flow.mk)
endif

BLOCK_DIR := flow/$(DESIGN)
TECH_DIR := $(BUILD)/flow/tech
STAGE_DIR := $(BUILD)/flow/$(DESIGN)
SYNTH_DIR := $(BUILD)/synth/$(DESIGN)
OWN_DIR := $(BUILD)/own_checks
SDC_FUNC := constraints/$(DESIGN)_func.sdc
SDC_SHIFT := constraints/$(DESIGN)_shift.sdc

# the design's description: its RTL, clocks and resets
DESIGN_JSON ?= design.json
design_field = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["$(1)"]))')
RTL_FILES := $(call design_field,files)
MACROS := $(call design_field,macros)
RESET_PORTS := $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join(r["port"] for r in [d["reset"]] + d.get("more_resets", [])))')

STAGE_ENV = TECH_DIR=$(TECH_DIR) BLOCK_DIR=$(BLOCK_DIR) STAGE_DIR=$(STAGE_DIR) DESIGN=$(DESIGN)
# wall time and peak memory of every stage, appended to one log
TIMED = /usr/bin/time -a -o $(STAGE_DIR)/run_times.log -f '$(@F) %e s %M kB'
INIT_FILES = flow/lib/init.tcl flow/lib/stages.tcl flow/lib/supplies.tcl $(BLOCK_DIR)/setup.tcl \
	$(TECH_DIR)/kit.tcl $(TECH_DIR)/layer_rc.tcl $(SDC_FUNC)

define checksums
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE tech synth floorplan scan place place-report place-image route-image cts grt route eco final views check-view-constraints check-abstract check-floorplan check-tech check-route check-correlation check-rc check-margins unit-size
FORCE:

# technology set-up
tech: $(TECH_DIR)/kit.tcl

$(TECH_DIR)/.sum: FORCE
	$(call checksums,flow/lib/tech_setup.py flow/lib/dont_use.txt,$(MACROS) $(FLOW_HOME))

$(TECH_DIR)/kit.tcl: $(TECH_DIR)/.sum
	$(PYTHON) flow/lib/tech_setup.py --dont-use flow/lib/dont_use.txt --macros $(MACROS) --out $(TECH_DIR)

# synthesis
synth: $(SYNTH_DIR)/$(DESIGN).v

$(SYNTH_DIR)/.sum: $(TECH_DIR)/kit.tcl FORCE
	$(call checksums,$(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FUNC) $(TECH_DIR)/synthesis_libs.txt $(TECH_DIR)/synthesis_dont_use.txt,$(SYNTH_PARAMETERS) $(RESET_PORTS))

$(SYNTH_DIR)/$(DESIGN).v: $(SYNTH_DIR)/.sum
	@mkdir -p $(SYNTH_DIR)
	DESIGN=$(DESIGN) SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) RTL_FILES="$(RTL_FILES)" \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_RESETS="$(RESET_PORTS)" \
	SYNTH_LIBS=$(TECH_DIR)/synthesis_libs.txt SYNTH_DONT_USE=$(TECH_DIR)/synthesis_dont_use.txt \
	TECH_LEF=$$(sed -n 's/^set tech_lef //p' $(TECH_DIR)/kit.tcl) SYNTH_SDC=$(SDC_FUNC) \
	$(SYNTH) $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/reports/results.rpt

# floorplan, power grid and pins
floorplan: $(STAGE_DIR)/1_floorplan.def

$(STAGE_DIR)/.floorplan.sum: $(SYNTH_DIR)/$(DESIGN).v FORCE
	$(call checksums,$< $(INIT_FILES) flow/lib/floorplan.tcl flow/lib/macro_place.tcl $(BLOCK_DIR)/floorplan.tcl $(BLOCK_DIR)/pdn.tcl $(TECH_DIR)/tracks.tcl,)

$(STAGE_DIR)/1_floorplan.def: $(STAGE_DIR)/.floorplan.sum
	$(STAGE_ENV) SYNTH_NETLIST=$(SYNTH_DIR)/$(DESIGN).v $(TIMED) $(PNR) flow/lib/floorplan.tcl > $(STAGE_DIR)/floorplan.log 2>&1

# scan flops
scan: $(STAGE_DIR)/2_scan.def

$(STAGE_DIR)/.scan.sum: $(STAGE_DIR)/1_floorplan.def FORCE
	$(call checksums,$< $(INIT_FILES) flow/lib/scan_swap.tcl,)

$(STAGE_DIR)/2_scan.def: $(STAGE_DIR)/.scan.sum
	$(STAGE_ENV) $(TIMED) $(PNR) flow/lib/scan_swap.tcl > $(STAGE_DIR)/scan_swap.log 2>&1

# placement
place: $(STAGE_DIR)/4_detail_place.def place-report place-image

$(STAGE_DIR)/.global_place.sum: $(STAGE_DIR)/2_scan.def FORCE
	$(call checksums,$< $(INIT_FILES) flow/lib/place_global.tcl,)

$(STAGE_DIR)/3_global_place.def: $(STAGE_DIR)/.global_place.sum
	$(STAGE_ENV) $(TIMED) $(PNR) flow/lib/place_global.tcl > $(STAGE_DIR)/global_place.log 2>&1

$(STAGE_DIR)/.scan_chains.sum: $(STAGE_DIR)/3_global_place.def FORCE
	$(call checksums,$< $(INIT_FILES) flow/lib/scan_stitch.tcl,)

$(STAGE_DIR)/3_scan_chains.def: $(STAGE_DIR)/.scan_chains.sum
	$(STAGE_ENV) $(TIMED) $(PNR) flow/lib/scan_stitch.tcl > $(STAGE_DIR)/scan_stitch.log 2>&1

$(STAGE_DIR)/.detail_place.sum: $(STAGE_DIR)/3_scan_chains.def FORCE
	$(call checksums,$< $(INIT_FILES) flow/lib/summary.tcl flow/lib/place_detail.tcl,)

$(STAGE_DIR)/4_detail_place.def: $(STAGE_DIR)/.detail_place.sum
	$(STAGE_ENV) $(TIMED) $(PNR) flow/lib/place_detail.tcl > $(STAGE_DIR)/detail_place.log 2>&1

place-report: $(STAGE_DIR)/reports/place_summary.rpt

$(STAGE_DIR)/.place_report.sum: $(STAGE_DIR)/4_detail_place.def FORCE
	$(call checksums,$< $(INIT_FILES) flow/lib/report_place.tcl,)

$(STAGE_DIR)/reports/place_summary.rpt: $(STAGE_DIR)/.place_report.sum
	$(STAGE_ENV) $(TIMED) $(PNR) flow/lib/report_place.tcl > $(STAGE_DIR)/place_report.log 2>&1
	@cat $@

place-image: $(STAGE_DIR)/place.png

$(STAGE_DIR)/.place_image.sum: $(STAGE_DIR)/4_detail_place.def FORCE
	$(call checksums,$< flow/lib/image.tcl $(TECH_DIR)/kit.tcl,)

$(STAGE_DIR)/place.png: $(STAGE_DIR)/.place_image.sum
	TECH_DIR=$(TECH_DIR) IMAGE_DEF=$(STAGE_DIR)/4_detail_place.def IMAGE_PNG=$@ \
	$(VIEWER) flow/lib/image.tcl > $(STAGE_DIR)/place_image.log 2>&1

# the final layout's picture
route-image: $(STAGE_DIR)/routed.png

$(STAGE_DIR)/.route_image.sum: $(STAGE_DIR)/6_final.def FORCE
	$(call checksums,$< flow/lib/image.tcl $(TECH_DIR)/kit.tcl,)

$(STAGE_DIR)/routed.png: $(STAGE_DIR)/.route_image.sum
	TECH_DIR=$(TECH_DIR) IMAGE_DEF=$(STAGE_DIR)/6_final.def IMAGE_PNG=$@ \
	$(VIEWER) flow/lib/image.tcl > $(STAGE_DIR)/route_image.log 2>&1

# clock tree, with setup and hold repaired at both corners
cts: $(STAGE_DIR)/5_clock_tree.def

$(STAGE_DIR)/.clock_tree.sum: $(STAGE_DIR)/4_detail_place.def FORCE
	$(call checksums,$< $(INIT_FILES) flow/lib/summary.tcl flow/lib/clock_tree.tcl $(BLOCK_DIR)/clock.tcl,)

$(STAGE_DIR)/5_clock_tree.def: $(STAGE_DIR)/.clock_tree.sum
	$(STAGE_ENV) $(TIMED) $(PNR) flow/lib/clock_tree.tcl > $(STAGE_DIR)/clock_tree.log 2>&1
	@cat $(STAGE_DIR)/reports/clock_tree_summary.rpt

# global route
grt: $(STAGE_DIR)/5_global_route.def

$(STAGE_DIR)/.global_route.sum: $(STAGE_DIR)/5_clock_tree.def FORCE
	$(call checksums,$< $(INIT_FILES) flow/lib/summary.tcl flow/lib/route_global.tcl,)

$(STAGE_DIR)/5_global_route.def: $(STAGE_DIR)/.global_route.sum
	$(STAGE_ENV) $(TIMED) $(PNR) flow/lib/route_global.tcl > $(STAGE_DIR)/global_route.log 2>&1
	@cat $(STAGE_DIR)/reports/global_route_summary.rpt

# detailed route
route: $(STAGE_DIR)/5_detail_route.def

$(STAGE_DIR)/.detail_route.sum: $(STAGE_DIR)/5_global_route.def FORCE
	$(call checksums,$< $(STAGE_DIR)/5_global_route.guide $(INIT_FILES) flow/lib/route_detail.tcl,)

$(STAGE_DIR)/5_detail_route.def: $(STAGE_DIR)/.detail_route.sum
	$(STAGE_ENV) $(TIMED) $(PNR) flow/lib/route_detail.tcl > $(STAGE_DIR)/detail_route.log 2>&1

# timing repair on the routed design, with incremental routing
eco: $(STAGE_DIR)/5_eco.def

$(STAGE_DIR)/.eco.sum: $(STAGE_DIR)/5_detail_route.def FORCE
	$(call checksums,$< $(INIT_FILES) flow/lib/summary.tcl flow/lib/eco.tcl $(BLOCK_DIR)/eco.tcl,)

$(STAGE_DIR)/5_eco.def: $(STAGE_DIR)/.eco.sum
	$(STAGE_ENV) $(TIMED) $(PNR) flow/lib/eco.tcl > $(STAGE_DIR)/eco.log 2>&1
	@cat $(STAGE_DIR)/reports/eco_summary.rpt

# fill, extraction and the final layout
final: $(STAGE_DIR)/6_final.gds

$(STAGE_DIR)/.final.sum: $(STAGE_DIR)/5_eco.def FORCE
	$(call checksums,$< $(INIT_FILES) flow/lib/summary.tcl flow/lib/final.tcl,)

$(STAGE_DIR)/6_final.def: $(STAGE_DIR)/.final.sum
	$(STAGE_ENV) $(TIMED) $(PNR) flow/lib/final.tcl > $(STAGE_DIR)/final.log 2>&1
	@cat $(STAGE_DIR)/reports/final_summary.rpt

$(STAGE_DIR)/.gds.sum: $(STAGE_DIR)/6_final.def FORCE
	$(call checksums,$< $(TECH_DIR)/kit.tcl flow/lib/gds_merge.py,)

$(STAGE_DIR)/6_final.gds: $(STAGE_DIR)/.gds.sum
	$(TIMED) $(KLAYOUT) -zz -r flow/lib/gds_merge.py -rd kit_file=$(TECH_DIR)/kit.tcl -rd def_file=$(STAGE_DIR)/6_final.def \
	-rd out=$@ > $(STAGE_DIR)/gds_merge.log 2>&1
	@tail -2 $(STAGE_DIR)/gds_merge.log

# Hand-off views: GDS, abstract, Liberty at each corner, netlist, parasitics and constraints.
# Each corner's model is written in a session of its own, from constraints without driving
# cells.
VIEW_DIR := $(STAGE_DIR)/views
kit_setting = $(shell sed -n 's/^set $(1) //p' $(TECH_DIR)/kit.tcl 2>/dev/null)
TECH_LEF = $(call kit_setting,tech_lef)
LAYOUT_TECH = $(call kit_setting,layout_tech)
KIT_DIR = $(call kit_setting,kit_dir)
VIEW_CORNERS := slow fast typical
VIEW_MODES := func shift
views: $(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN)_func_slow.sdc

$(STAGE_DIR)/.views.sum: $(STAGE_DIR)/6_final.gds FORCE
	$(call checksums,$(STAGE_DIR)/6_final.def $(STAGE_DIR)/6_final.gds $(INIT_FILES) $(SDC_SHIFT) flow/lib/views.tcl \
	flow/lib/abstract_tracks.py $(TECH_DIR)/tech.json,$(VIEW_CORNERS))

$(VIEW_DIR)/$(DESIGN).lef: $(STAGE_DIR)/.views.sum
	@mkdir -p $(VIEW_DIR)
	sed '/^set_driving_cell/d' $(SDC_FUNC) > $(VIEW_DIR)/$(DESIGN)_model.sdc
	for corner in $(VIEW_CORNERS); do \
	  $(STAGE_ENV) CORNERS=$$corner MODEL_SDC=$(VIEW_DIR)/$(DESIGN)_model.sdc \
	  /usr/bin/time -a -o $(STAGE_DIR)/run_times.log -f "views_$$corner %e s %M kB" $(PNR) flow/lib/views.tcl \
	    > $(STAGE_DIR)/views_$$corner.log 2>&1 || exit 1; \
	done
	sed -i '1s|^/\* generated-by: .* \*/$$|/* generated by make views from the final layout (flow/lib/views.tcl) */|' \
	$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib)
	cp $(STAGE_DIR)/6_final.gds $(VIEW_DIR)/$(DESIGN).gds
	cp $(STAGE_DIR)/6_final.v $(VIEW_DIR)/$(DESIGN).v
	cp $(STAGE_DIR)/6_final.spef $(VIEW_DIR)/$(DESIGN).spef
	# the top level's M7 tracks opened in the abstract
	$(PYTHON) flow/lib/abstract_tracks.py --lef $(VIEW_DIR)/$(DESIGN)_occupied.lef --tech-json $(TECH_DIR)/tech.json \
	--tech-lef $(TECH_LEF) --out $(VIEW_DIR)/$(DESIGN).lef
	@ls $(VIEW_DIR)

# Each mode's constraints are written for each corner from a session that loads that corner
# alone, as sign-off times each corner alone, with the port budgets resolved on the extracted
# layout. OpenROAD's timer writes them because the layout tool's timer passes the clock through a
# gate whose test enable is held at 1. In mode shift it took a reference pin behind such a gate,
# which OpenSTA leaves unclocked, and the ports of that mode went untimed in a plain session. The
# three corners of a mode run side by side and the modes one after the other.
$(STAGE_DIR)/.view_constraints.sum: $(STAGE_DIR)/6_final.def FORCE
	$(call checksums,$< $(STAGE_DIR)/6_final.spef $(INIT_FILES) $(SDC_SHIFT) flow/lib/view_constraints.tcl,$(VIEW_CORNERS))

$(VIEW_DIR)/$(DESIGN)_func_slow.sdc: $(STAGE_DIR)/.view_constraints.sum
	@mkdir -p $(VIEW_DIR)
	for mode in $(VIEW_MODES); do \
	  pids=""; \
	  for corner in $(VIEW_CORNERS); do \
	    $(STAGE_ENV) CORNERS=$$corner MODE=$$mode BLOCK_SDC=constraints/$(DESIGN)_$$mode.sdc \
	    /usr/bin/time -a -o $(STAGE_DIR)/run_times.log -f "views_$${mode}_$$corner %e s %M kB" \
	      $(OPENROAD) -threads 1 -no_splash -exit flow/lib/view_constraints.tcl > $(STAGE_DIR)/views_$${mode}_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  status=0; for pid in $$pids; do wait $$pid || status=1; done; [ $$status = 0 ] || exit 1; \
	done

# each mode's view constraints at each corner read alone in a plain timer session on the final
# netlist
check-view-constraints: $(VIEW_DIR)/$(DESIGN)_func_slow.sdc
	$(PYTHON) scripts/check_view_sdc.py --views $(VIEW_DIR) --design $(DESIGN) --netlist $(STAGE_DIR)/6_final.v \
	--spef $(STAGE_DIR)/6_final.spef --kit $(TECH_DIR)/kit.tcl --modes $(VIEW_MODES) --corners $(VIEW_CORNERS) \
	--jobs 2 --out $(OWN_DIR)/view_constraints

# The top level's reserved M7 tracks over a copy of the block, in R0 and mirrored, against the
# block's M7 metal in the final DEF and GDS and in the abstract, and the edge pins against the
# kit's tracks, with the copies on the top level's placement grid of the block's settings.
TOP_GRID := $(shell sed -n 's/^set top_placement_grid //p' $(BLOCK_DIR)/setup.tcl)
check-abstract: $(VIEW_DIR)/$(DESIGN).lef
	$(PYTHON) scripts/check_abstract.py --def $(STAGE_DIR)/6_final.def --lef $< --gds $(STAGE_DIR)/6_final.gds \
	--lyt $(LAYOUT_TECH) --tech-json $(TECH_DIR)/tech.json --tech-lef $(TECH_LEF) \
	--kit-tracks $(KIT_DIR)/openRoad/make_tracks.tcl --grid $(TOP_GRID)

# own checks of the floorplan and the technology set-up
CLOCK_PORTS := $(shell $(PYTHON) -c 'import json; print(" ".join(c["port"] for c in json.load(open("$(DESIGN_JSON)"))["clocks"]))')
KIT_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef

FLOORPLAN_DEF ?= $(STAGE_DIR)/1_floorplan.def
check-floorplan: $(STAGE_DIR)/4_detail_place.def
	$(PYTHON) scripts/check_floorplan.py --def $< --floorplan $(FLOORPLAN_DEF) \
	--tech $(TECH_DIR)/tech.json --lef-dir $(KIT_LEF_DIR) --settings $(BLOCK_DIR)/setup.tcl

# the same checks on the routed layout: chains through the hold buffers, wires on their layers
# and tracks, clock cells on the trees
check-route: $(STAGE_DIR)/6_final.def
	$(PYTHON) scripts/check_floorplan.py --def $< --floorplan $(FLOORPLAN_DEF) \
	--tech $(TECH_DIR)/tech.json --lef-dir $(KIT_LEF_DIR) --settings $(BLOCK_DIR)/setup.tcl
	$(PYTHON) scripts/check_tech.py --tech-dir $(TECH_DIR) --lef-dir $(KIT_LEF_DIR) --clock-ports $(CLOCK_PORTS) --def $<

# global-route delay of the worst paths against the same paths on extracted wires
check-correlation: $(STAGE_DIR)/5_eco.def
	$(PYTHON) scripts/check_correlation.py --estimated $(STAGE_DIR)/reports/global_route_paths.tsv \
	--extracted $(STAGE_DIR)/reports/routed_paths.tsv

# unit R and C of the set-up against OpenRCX's averages on the final layout
check-rc: $(STAGE_DIR)/reports/layer_rc_extracted.tsv
	$(PYTHON) scripts/check_rc.py --setup $(TECH_DIR)/layer_rc.tcl --extracted $<

$(STAGE_DIR)/reports/layer_rc_extracted.tsv: $(STAGE_DIR)/6_final.def flow/lib/report_rc.tcl
	TECH_DIR=$(TECH_DIR) STAGE_DIR=$(STAGE_DIR) $(TIMED) $(OPENROAD) -threads 1 -no_splash -exit flow/lib/report_rc.tcl \
	> $(STAGE_DIR)/report_rc.log 2>&1

# each stage's slack less its margin against the extracted slack of its worst endpoints
check-margins: $(STAGE_DIR)/6_final.def
	$(PYTHON) scripts/check_margins.py --reports $(STAGE_DIR)/reports --margins flow/lib/stages.tcl

check-tech: $(STAGE_DIR)/4_detail_place.def
	$(PYTHON) scripts/check_tech.py --tech-dir $(TECH_DIR) --lef-dir $(KIT_LEF_DIR) --clock-ports $(CLOCK_PORTS) \
	--netlist $(SYNTH_DIR)/$(DESIGN).v --def $<

# scan shift through every chain of the final netlist, and clock insertion and skew at every sink
.PHONY: scan-shift clock-skew check-model check-sources power-report ir-estimate port-slack pin-table

scan-shift: $(OWN_DIR)/scan_shift.pass
$(OWN_DIR)/scan_shift.pass: $(STAGE_DIR)/6_final.v $(STAGE_DIR)/6_final.def $(TECH_DIR)/kit.tcl scripts/scan_shift.py \
	$(wildcard tb/models/*.v tb/models/*.sv)
	@rm -f $@
	$(PYTHON) scripts/scan_shift.py bench --netlist $(STAGE_DIR)/6_final.v --def $(STAGE_DIR)/6_final.def \
	--kit $(TECH_DIR)/kit.tcl --models tb/models --top $(DESIGN) --out $(OWN_DIR)/scan_shift
	$(call four_state_sim,scan_shift_tb,$(OWN_DIR)/scan_shift/files.f) > $(OWN_DIR)/scan_shift/sim.log 2>&1; \
	$(PYTHON) scripts/scan_shift.py check --out $(OWN_DIR)/scan_shift --log $(OWN_DIR)/scan_shift/sim.log --status $$?
	touch $@

clock-skew: $(OWN_DIR)/clock_skew.pass
$(OWN_DIR)/clock_skew.pass: $(STAGE_DIR)/6_final.v $(STAGE_DIR)/6_final.spef $(TECH_DIR)/kit.tcl $(SDC_FUNC) $(SDC_SHIFT) \
	scripts/clock_skew.py scripts/clock_skew.tcl scripts/scan_shift.py
	@rm -f $@
	$(PYTHON) scripts/clock_skew.py --netlist $(STAGE_DIR)/6_final.v --spef $(STAGE_DIR)/6_final.spef --tech-dir $(TECH_DIR) \
	--func-sdc $(SDC_FUNC) --shift-sdc $(SDC_SHIFT) --design $(DESIGN) --out $(OWN_DIR)/clock_skew
	touch $@

# The Liberty models against the block's own timing on the extracted layout at each corner, and
# their clock insertion against the clock skew report, which must be up to date.
MODEL_CHECK_DIR := $(OWN_DIR)/model
CLOCK_DRIVER := $(shell sed -n 's/^set_driving_cell \(.*\) \[all_inputs\]$$/\1/p' $(SDC_FUNC))
check-model: $(VIEW_DIR)/$(DESIGN).lef
	rm -rf $(MODEL_CHECK_DIR)
	@mkdir -p $(MODEL_CHECK_DIR)
	for corner in $(VIEW_CORNERS); do \
	  $(STAGE_ENV) CORNERS=$$corner MODEL_SDC=$(VIEW_DIR)/$(DESIGN)_model.sdc REPORT=$(MODEL_CHECK_DIR)/model_$$corner.tsv \
	  CLOCK_DRIVER="$(CLOCK_DRIVER)" $(PNR) scripts/check_model.tcl > $(MODEL_CHECK_DIR)/model_$$corner.log 2>&1 || exit 1; \
	done
	$(PYTHON) scripts/check_model.py --views $(VIEW_DIR) --design $(DESIGN) --sessions $(MODEL_CHECK_DIR) \
	--corners $(VIEW_CORNERS) --model-sdc $(VIEW_DIR)/$(DESIGN)_model.sdc --skew-report $(OWN_DIR)/clock_skew/clock_skew.rpt

# the committed IR feed points must be those of the final layout's straps under the bumps
check-sources: $(STAGE_DIR)/6_final.def
	@mkdir -p $(OWN_DIR)
	$(PYTHON) scripts/bump_sources.py --def $< --out $(OWN_DIR)/sources.toml
	diff signoff/$(DESIGN).sources.toml $(OWN_DIR)/sources.toml

# the flow's own estimate of static IR drop at the bumps (flow/lib/ir_estimate.tcl says what it
# assumes); a report for choosing a grid, not a sign-off figure
ir-estimate: $(STAGE_DIR)/6_final.def
	@mkdir -p $(OWN_DIR)/ir
	$(PYTHON) scripts/bump_sources.py --def $< --out $(OWN_DIR)/ir/sources.toml --vsrc-dir $(OWN_DIR)/ir
	for net in VDD VSS; do \
	  $(STAGE_ENV) DEF=$< NET=$$net VSRC=$(OWN_DIR)/ir/$$net.vsrc REPORT=$(OWN_DIR)/ir/$$net.rpt \
	    $(PNR) flow/lib/ir_estimate.tcl > $(OWN_DIR)/ir/$$net.log 2>&1 || { tail -5 $(OWN_DIR)/ir/$$net.log; exit 1; }; \
	  cat $(OWN_DIR)/ir/$$net.rpt; \
	done

# power, power density, IR drop and hold buffers of the last whole sign-off run
SIGNOFF_REPORT ?= $(BUILD)/signoff/$(DESIGN)/report.json
power-report: $(STAGE_DIR)/6_final.def
	$(PYTHON) scripts/power_report.py --report $(SIGNOFF_REPORT) --def $<

# cells, registers and area of the synthesized netlist by unit, and the transform by sub-unit
unit-size: $(SYNTH_DIR)/$(DESIGN).v
	$(PYTHON) scripts/unit_size.py --netlist $< --cells $(SYNTH_DIR)/reports/cells.rpt
	$(PYTHON) scripts/unit_size.py --netlist $< --cells $(SYNTH_DIR)/reports/cells.rpt --within u_fft --depth 2

# worst setup and hold slack of each interface's ports in the last sign-off run, and the clock arrival
# at the registers at the ports from the clock-skew check
port-slack:
	$(PYTHON) scripts/port_slack.py --timing $(BUILD)/signoff/$(DESIGN)/timing --arrivals $(OWN_DIR)/clock_skew

# signal pins of the final layout by interface, for the integration notes
pin-table: $(STAGE_DIR)/6_final.def
	$(PYTHON) scripts/pin_table.py --def $<

# Functional ECO on the released layout. The block's make file names the ECO (ECO), and
# eco/$(ECO)/eco.mk gives its patches, its design description and the register prefixes of the
# changed modules. The patched sources are a copy under the ECO's own build folder, which then
# holds the ECO's synthesis, layout, views and checks under the same names as a full build, so
# that every check of the flow runs on it by a second make with BUILD set to that folder.
# An ECO on the layout of an earlier one names it in ECO_BASE, and starts from its layout and
# its patched netlist; its patches then include the earlier ones.
ifdef ECO
ECO_DIR := eco/$(ECO)
ECO_BASE :=
ECO_REUSE :=
ECO_SHIFT_BUFFER :=
include $(ECO_DIR)/eco.mk
ECO_BUILD := $(BUILD)/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_SYNTH_DIR := $(ECO_BUILD)/synth/$(DESIGN)
ECO_PATCH_DIR := $(ECO_BUILD)/patch
ECO_STAGE_DIR := $(ECO_BUILD)/flow/$(DESIGN)
ECO_SOURCES := $(shell find rtl tb -type f | sort)
.PHONY: eco eco-src eco-synth eco-patch eco-place eco-base

ifeq ($(ECO_BASE),)
ECO_START_DIR := $(STAGE_DIR)
ECO_OLD_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
ECO_OLD_REGISTERS := $(SYNTH_DIR)/reports/registers.tsv
else
ECO_START_DIR := $(BUILD)/$(ECO_BASE)/flow/$(DESIGN)
ECO_OLD_NETLIST := $(BUILD)/$(ECO_BASE)/patch/patched_synth.v
ECO_OLD_REGISTERS := $(BUILD)/$(ECO_BASE)/patch/patched_registers.tsv
eco-base:
	$(MAKE) --no-print-directory ECO=$(ECO_BASE) eco

$(ECO_START_DIR)/6_final.def $(ECO_OLD_NETLIST) $(ECO_OLD_REGISTERS): eco-base ;
endif

# the release's sources with the ECO's patches
eco-src: $(ECO_SRC)/.applied
$(ECO_SRC)/.sum: FORCE
	$(call checksums,$(ECO_SOURCES) $(ECO_PATCHES),)

$(ECO_SRC)/.applied: $(ECO_SRC)/.sum
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# synthesis of the patched RTL with the release's script and settings
ECO_MAKE = $(MAKE) --no-print-directory ECO= BUILD=$(ECO_BUILD) TECH_DIR=$(TECH_DIR) DESIGN_JSON=$(ECO_DESIGN_JSON)
eco-synth: $(ECO_SRC)/.applied $(TECH_DIR)/kit.tcl
	$(ECO_MAKE) synth

# the changed endpoints and the cones to copy, with the proof that the rest is unchanged
eco-patch: $(ECO_PATCH_DIR)/eco_patch.tcl
ECO_PATCH_ARGS = --old $(ECO_OLD_NETLIST) --old-registers $(ECO_OLD_REGISTERS) \
	--new $(ECO_SYNTH_DIR)/$(DESIGN).v --new-registers $(ECO_SYNTH_DIR)/reports/registers.tsv \
	--libs $(TECH_DIR)/synthesis_libs.txt --scope $(ECO_SCOPE) --prefix $(ECO)_

$(ECO_PATCH_DIR)/.sum: $(ECO_OLD_NETLIST) $(ECO_OLD_REGISTERS) eco-synth FORCE
	$(call checksums,$(ECO_OLD_NETLIST) $(ECO_OLD_REGISTERS) $(ECO_SYNTH_DIR)/$(DESIGN).v \
	$(ECO_SYNTH_DIR)/reports/registers.tsv flow/lib/eco_patch.py $(ECO_PROVE_SCRIPT) $(if $(ECO_REUSE),$(ECO_START_DIR)/6_final.v),$(ECO_SCOPE))

$(ECO_PATCH_DIR)/eco_patch.tcl: $(ECO_PATCH_DIR)/.sum
	$(PYTHON) flow/lib/eco_patch.py $(ECO_PATCH_ARGS) --cones $(ECO_PATCH_DIR)/cones
	$(ECO_PROVE) --cones $(ECO_PATCH_DIR)/cones --libs $(TECH_DIR)/synthesis_libs.txt --out $(ECO_PATCH_DIR)/prove \
	--differ $(ECO_PATCH_DIR)/differ.txt
	$(PYTHON) flow/lib/eco_patch.py $(ECO_PATCH_ARGS) --differ $(ECO_PATCH_DIR)/differ.txt --patch $@ \
	--report $(ECO_PATCH_DIR)/eco_patch.json --netlist $(ECO_PATCH_DIR)/patched_synth.v $(if $(ECO_REUSE),--reuse $(ECO_START_DIR)/6_final.v) \
	--netlist-registers $(ECO_PATCH_DIR)/patched_registers.tsv

# the ECO stage on the released, routed and filled layout, through fill and extraction
eco: $(ECO_STAGE_DIR)/6_final.gds

$(ECO_STAGE_DIR)/.eco.sum: $(ECO_START_DIR)/6_final.def $(ECO_PATCH_DIR)/eco_patch.tcl FORCE
	$(call checksums,$(ECO_START_DIR)/6_final.def $(ECO_PATCH_DIR)/eco_patch.tcl $(INIT_FILES) flow/lib/summary.tcl \
	flow/lib/eco_functional.tcl $(BLOCK_DIR)/eco.tcl $(ECO_STAGE_FILES),$(ECO_SHIFT_BUFFER))

$(ECO_STAGE_DIR)/6_final.def: $(ECO_STAGE_DIR)/.eco.sum
	@mkdir -p $(ECO_STAGE_DIR)
	$(STAGE_ENV) STAGE_DIR=$(ECO_STAGE_DIR) ECO_START=$(ECO_START_DIR)/6_final.def ECO_PATCH=$(ECO_PATCH_DIR)/eco_patch.tcl \
	ECO_SHIFT_BUFFER=$(ECO_SHIFT_BUFFER) \
	/usr/bin/time -a -o $(ECO_STAGE_DIR)/run_times.log -f 'eco %e s %M kB' $(PNR) flow/lib/eco_functional.tcl \
	> $(ECO_STAGE_DIR)/eco.log 2>&1 || { tail -20 $(ECO_STAGE_DIR)/eco.log; exit 1; }
	@cat $(ECO_STAGE_DIR)/reports/eco_summary.rpt

# Every later rule runs in the ECO's folder, with the ECO's layout taken as built: the GDS, the
# views and the checks, as eco-TARGET (eco-views, eco-check-route and so on).
ECO_CONFIG ?= signoff/$(DESIGN)_$(ECO).toml
ECO_STAGE_MAKE = $(ECO_MAKE) FLOORPLAN_DEF=$(STAGE_DIR)/1_floorplan.def SIGNOFF_CONFIG=$(ECO_CONFIG) GATE_STAGE_LOGS=eco \
	-o $(ECO_STAGE_DIR)/6_final.def -o $(ECO_STAGE_DIR)/4_detail_place.def
$(ECO_STAGE_DIR)/6_final.gds: $(ECO_STAGE_DIR)/6_final.def FORCE
	$(ECO_STAGE_MAKE) final

# the [frozen] table of the ECO's configuration, written from the ECO's cell report and held
# equal to the committed one
ECO_FROZEN_TABLE := signoff/$(DESIGN)_$(ECO).frozen.toml
ECO_FROZEN_KEEP := ports pins pin_order outline placement clock_tree
.PHONY: eco-frozen-list check-eco-frozen
eco-frozen-list: $(ECO_STAGE_DIR)/6_final.def
	$(PYTHON) scripts/eco_frozen.py --cells $(ECO_STAGE_DIR)/reports/eco_cells.rpt --start $(ECO_START_DIR)/6_final.def \
	--keep $(ECO_FROZEN_KEEP) --out $(ECO_FROZEN_TABLE)

check-eco-frozen: $(ECO_STAGE_DIR)/6_final.def
	@mkdir -p $(ECO_BUILD)/own_checks
	$(PYTHON) scripts/eco_frozen.py --cells $(ECO_STAGE_DIR)/reports/eco_cells.rpt --start $(ECO_START_DIR)/6_final.def \
	--keep $(ECO_FROZEN_KEEP) --out $(ECO_BUILD)/own_checks/frozen.toml
	diff $(ECO_FROZEN_TABLE) $(ECO_BUILD)/own_checks/frozen.toml

eco-%: $(ECO_STAGE_DIR)/6_final.gds
	$(ECO_STAGE_MAKE) $*
endif

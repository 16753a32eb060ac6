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

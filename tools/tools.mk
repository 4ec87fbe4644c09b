# Tool command lines and options for the whole project

THREADS ?= 4

# programs that the lines below call, for the install check of CI
TOOL_PROGRAMS := gatesyn laypnr poppy eqcheck openroad signoff

# synthesis: gatesyn runs a Tcl script, which takes its thread count from THREADS
SYNTH ?= THREADS=$(THREADS) gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# place and route: laypnr takes OpenROAD's Tcl and command line
PNR ?= laypnr -exit -no_init -no_splash -threads $(THREADS)
# a gate script, stopping at anything dropped or guessed, such as a constraint that matches
# nothing, and ending on its own checks alone: $(call PNR_STRICT,script.tcl)
PNR_STRICT = STRICT_SCRIPT=$(1) laypnr --no-guess -exit -no_init -no_splash -threads $(THREADS) tools/strict.tcl

# pictures: laypnr draws none, so openroad reads a DEF offscreen
VIEW ?= QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS)
# project checks on a DEF, in openroad without its GUI
VIEW_BATCH ?= openroad -exit -no_init -no_splash -threads $(THREADS)

# simulation
SIM ?= poppy sim

# equivalence of a placed netlist with the RTL, from a job file per level under tools/equiv/:
# $(EQUIV) LEVEL NETLIST WORK_DIR RTL_FILES..
EQUIV ?= THREADS=$(THREADS) LIB_DIR=build/lib tools/equiv.sh

# equivalence of the slice with survivor 92 of the top's mutant check, at the slice's outputs:
# $(MUTANT_PROOF) VALUE WORK_DIR [STEPS]
MUTANT_PROOF ?= THREADS=2 LIB_DIR=build/lib tools/mutant_proof.sh

# equivalence of a slice's map repeater with one map input bit inverted, for survivor 13 of the
# aligner's mutant check: $(MAP_BIT_PROOF) BIT WORK_DIR [SLICE]
MAP_BIT_PROOF ?= THREADS=2 LIB_DIR=build/lib tools/map_bit_proof.sh

# the router's settings for the block's timing models, sourced by flow/handoff/liberty.tcl
MODEL_HOOK := tools/model_hook.tcl

# sign-off
SIGNOFF ?= signoff

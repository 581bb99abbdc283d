# Installed tools

# gatesyn synthesizes, laypnr places and routes under OpenROAD-flow-scripts
SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
export OPENROAD_EXE := $(PNR_EXE)

# synthesis, with the settings in the environment
SYNTH_RUN = $(SYNTH_EXE) tools/synth.tcl

# a Tcl script in a layout session
PNR_RUN = $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit

# procedures that use the layout tool's own commands, sourced by the layout scripts
export LAYOUT_PROCS := $(abspath tools/layout_procs.tcl)

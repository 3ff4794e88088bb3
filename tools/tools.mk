# SYNTHESIS
SYNTH_TOOL    := gatesyn
SYNTH_THREADS ?= 8
SYNTH_RUN      = $(SYNTH_TOOL) tools/synth.tcl

# PLACE AND ROUTE
PNR_TOOL    := laypnr
PNR_THREADS ?= 8
PNR_RUN      = $(PNR_TOOL) -no_init -no_splash -threads $(PNR_THREADS) -exit

# SIMULATION
SIM_TOOL     := poppy
SIM_RUN       = $(SIM_TOOL) sim
SIM_VERILATE  = $(SIM_TOOL) verilate

# EQUIVALENCE
EQUIV_TOOL    := eqcheck
EQUIV_WALL_S  ?= 1800
EQUIV_RUN      = tools/equiv.sh

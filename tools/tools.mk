# Tool commands for the flow. Only this folder names the tools.

THREADS ?= 8

# synthesis
SYNTH ?= gatesyn

# placement and routing (takes OpenROAD's command line and Tcl)
PNR ?= laypnr
PNR_RUN = $(PNR) -exit -no_init -threads $(THREADS)

# simulation
SIM ?= poppy

# equivalence
EQUIV ?= eqcheck

# per-step rules that hold tool options
-include tools/synth.mk
-include tools/equiv.mk
-include tools/pnr.mk
-include tools/sim.mk

# Simulation of the project's own checks with poppy
#
#   $(call sim_run,FILE_LIST,TOP,SEED,PLUSARGS)
#
# poppy compiles and runs in one call, in four states from an unknown start,
# and exits 1 on $error. The kit's cell models run without their specify
# blocks (-nospecify): the checks test function alone, and the models' delays
# and timing limits are all zero.

SIM_THREADS ?= 4

sim_run = $(SIM) sim --threads $(SIM_THREADS) -nospecify -f $(1) --top $(2) --seed $(3) $(4)

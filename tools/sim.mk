# Simulator commands, included by the Makefile after tools.mk

SIM_SEED ?= 1

# A four-state run of a testbench: top, defines, include folders, model libraries, sources.
# Cell models run without their specify blocks, so the netlists simulate without delays.
# One thread simulates, and at most four build.
simulate = $(SIM) sim --threads 1 --build-threads 4 --seed $(SIM_SEED) -nospecify --top $(1) \
    $(addprefix -D,$(2)) $(addprefix +incdir+,$(3)) $(addprefix -v ,$(4)) $(5)

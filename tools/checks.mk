# ==============================================================================
# checks.mk
# Poppy commands of the scan and four-state checks
# ==============================================================================

CHECK_SIM_THREADS ?= 4

# RTL runs in four states. Netlist runs leave out the cells' specify blocks,
# whose timing checks would only turn flops unknown in a zero-delay run.
CHECK_SIM         := poppy sim --timescale 1ns/1ps --threads $(CHECK_SIM_THREADS)
CHECK_SIM_NETLIST := $(CHECK_SIM) -nospecify

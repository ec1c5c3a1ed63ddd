# ==============================================================================
# frp_lp.mk
# Settings of the low-power revision by stage
# ==============================================================================

# Each setting here replaces release 1.0's value for the revision's build
# alone. The build exports them to synthesis and every layout stage, and
# every stage is redone when this file changes. The figures behind each
# value are those of runs lp-start to lp-4, and run lp-5 is the build.

# ------------------------------------------------------------------------------
# Constraints and synthesis
# ------------------------------------------------------------------------------

# core_clk period in ps, release 1.1's
FRP_CORE_PERIOD := 888.9

# Enable groups of two registers or more get a clock gate. A gate costs
# about 2.0 uW on the workload, its own power and its clock pin's load on
# the tree, and each gated register saves about 1.25 uW at the mean enable
# share of 9% (run lp-start), so that a single register does not pay.
FRP_CLOCK_GATE_MIN_BITS := 2

# ICGx2 drives ten registers where ICGx1 drives six, so that 309 gates
# stand for 513 and the tree builder needs 925 buffers for 1,757. The
# clock network then draws 1.1 mW less (runs lp-1 and lp-2).
FRP_CLOCK_GATE_CELL := ICGx2_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Release 1.1's pin shapes, as for the 1.25 GHz grade
FRP_PIN_TABLE := flow/frozen_pins.txt

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# With ICGx2 gates and the slew aim of 60 ps, the tree builder balanced the
# whole core_clk tree to 367 ps of insertion at SS, over the limit of
# 350 ps. An aim of 70 ps gives 315 ps (run lp-4).
FRP_CTS_MAX_SLEW := 70

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Chains link the clock leaves in the order of a walk down the tree, so
# that neighbouring leaves share a parent. The shift-only hold buffers fall
# from 358 to 32 (run lp-3, found on the grade in run 1g25-hold).
FRP_CHAIN_ORDER := tree

# ------------------------------------------------------------------------------
# Routed design
# ------------------------------------------------------------------------------

# Power recovery after routing (FRP_POWER_RECOVERY) is left off: on run
# lp-2 it resized 2,027 cells, took core_clk setup slack from 117.8 to
# 19.4 ps at SS, and saved 0.03 mW.

# ==============================================================================
# frp_1g25.mk
# Settings of the 1.25 GHz grade by stage
# ==============================================================================

# Each setting here replaces release 1.0's value for the grade's build alone.
# The build exports them to synthesis and every layout stage, and every stage
# is redone when this file changes. The Vt use, repair margins, clock tree
# targets and power grid keep release 1.0's values (flow/config.tcl, the
# stage scripts), with which run 1g25-3 met every target of the grade.

# ------------------------------------------------------------------------------
# Constraints and synthesis
# ------------------------------------------------------------------------------

# core_clk period in ps. The functional constraints take it for the clock,
# the lane crossing bounds and the scan port budgets, and synthesis aims at it.
FRP_CORE_PERIOD := 800

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The grade is a drop-in replacement for release 1.1, so every pin is placed
# where release 1.1's final layout has it. The pin placer would otherwise
# move the south, east and north pins with the new netlist's connections.
FRP_PIN_TABLE := flow/frozen_pins.txt

# ==============================================================================
# frp_d0.mk
# Settings of D0, the low-power revision of C0, by stage
# ==============================================================================

# D0 is C0's function, outline, pins and spare islands, laid out anew with
# its power recovered at its causes. Each setting here replaces release
# 1.0's value for this build alone; those that equal C0's carry the run that
# measured them. The build exports them to synthesis and every layout stage,
# and every stage is redone when this file changes.

# ------------------------------------------------------------------------------
# Constraints and synthesis
# ------------------------------------------------------------------------------

# core_clk period in ps, release 1.1's
FRP_CORE_PERIOD := 888.9

# Clock gates for enable groups of two registers or more, on ICGx2 cells
# (runs lp-start, lp-1 and lp-2, as in releases 1.3 to 1.5)
FRP_CLOCK_GATE_MIN_BITS := 2
FRP_CLOCK_GATE_CELL := ICGx2_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Core of 94.770 x 149.040 um (1,755 sites by 552 rows), die 99.090 x
# 153.360 um or 15,196 um2, at a height of 1.55 widths. The core keeps 149 um
# of height, so that 11.76 um of rows stay above and below the macro column
# for the wires round its ends. The netlist, macros and spares fill about
# 64.4% of it (design review, section "Compact Derivative C0"). D0 takes
# C0's pin shapes from C0's table, so that it drops into C0's place.
FRP_CORE_WIDTH := 94.770
FRP_CORE_HEIGHT := 149.040
FRP_ASPECT_RATIO := 1.55
FRP_UTILIZATION_WINDOW := 0.63 0.66
FRP_PIN_TABLE := flow/c0_pins.txt

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The cells fill about 0.79 of the free rows once the flops carry scan, and
# timing-driven repair adds about 4% during global placement, so the
# density target keeps 0.03 above the fill.
FRP_DENSITY_MARGIN := 0.03

# Spare islands as in base B0, with scan flops (SDFHx1), so that a spare flop
# joins a chain by its own SI and SE. Each island then needs two AO22 and
# one inverter fewer than B0's, and 48 islands with the lane islands fill
# 1% of the core.
FRP_SPARE_ISLANDS := 48
FRP_SPARE_MIX := flop SDFHx1_ASAP7_75t_L 3 andor AO22x1_ASAP7_75t_R 2 nor NOR2x1_ASAP7_75t_R 3 \
                 nand NAND2x1_ASAP7_75t_R 2 inv INVx2_ASAP7_75t_R 1 buf BUFx2_ASAP7_75t_R 2 \
                 xor XOR2x2_ASAP7_75t_R 1
FRP_SPARE_LANE_MIX := flop SDFHx1_ASAP7_75t_L 2 andor AO22x1_ASAP7_75t_R 1 nor NOR2x1_ASAP7_75t_R 1 \
                      nand NAND2x1_ASAP7_75t_R 1 inv INVx2_ASAP7_75t_R 1 buf BUFx2_ASAP7_75t_R 1
FRP_SPARE_TIE := TIELOx1_ASAP7_75t_R

# The tie pairs of IDENT's version bits, set side by side and held
FRP_IDENT_CELLS := u_config.u_ident.gen_bit[%d]

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Slew aim of 80 ps and a skew bound of 40 ps for the builder, half of the
# limit of 80 ps. D0's clock gates deepen the core_clk tree, which the
# builder balanced to 392 ps of insertion at SS with C0's aim of 70 ps and
# bound of 15 ps on an earlier netlist, and to 390 ps at 80 ps on the
# final one. With the bound at 40 ps the builder's report at the tree stage
# gives 843 tree buffers, 800 of them on core_clk, and the final layout
# keeps all 843 against C0's 1,843. The layout at 15 ps was not kept, and
# its 1,623 tree buffers were noted without their stage or clocks. The
# bound of 40 ps gives 328 ps of insertion and 41 ps of skew at the route
# stage and 45.497 mW (run d0-1). A bound on the sink clusters' span, which
# shrinks C0's tree, deepens D0's and is left off (run d0-a7).
FRP_CTS_MAX_SLEW := 80
FRP_CTS_MAX_SKEW := 40

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Chains in clock-tree order (run lp-3)
FRP_CHAIN_ORDER := tree

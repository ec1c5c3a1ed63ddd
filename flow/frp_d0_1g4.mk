# ==============================================================================
# frp_d0_1g4.mk
# Settings of the 1.4 GHz grade of D0, by stage
# ==============================================================================

# The grade is D0's function, outline, pins and spare islands at a core_clk
# period of 0.714 ns. Each setting here replaces release 1.0's value for this
# build alone. Those that equal the 1.25 GHz grade's carry the run that
# measured them there, and the four that differ carry this grade's runs.
# The build exports them to synthesis and every layout stage, and every
# stage is redone when this file changes.

# ------------------------------------------------------------------------------
# Constraints and synthesis
# ------------------------------------------------------------------------------

# core_clk period in ps, the grade's (1.4 GHz), at which synthesis met its
# estimate of the layout by 3 ps and the tree stage met every path class
# with 22 ps (run d0h-start)
FRP_CORE_PERIOD := 714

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

# D0's slew aim of 80 ps and skew bound of 40 ps, half of the limit of
# 80 ps (run d0-1). On the grade's netlist the builder's report at the tree
# stage gives 1,034 tree buffers, 991 of them on core_clk, and 290.8 ps of
# insertion at SS (run d0g-start).
FRP_CTS_MAX_SLEW := 80
FRP_CTS_MAX_SKEW := 40

# The bank clock gates hang on a BUFx16f of their own two tree levels up,
# which clocked the macros 48 to 65 ps ahead of the register mean at SS at
# the tree stage, against 7 to 21 ps under the builder's tree, and cut all
# hold buffers from 664 to 446 (runs d0h-1 and d0h-5). One level up gained
# 3 ps (run d0h-4). The macros count among core_clk's sinks, and 62 to 72 ps
# ahead of the mean they spread the tree over 92.8 ps against 80. A BUFx2
# ahead of the gates' buffer puts them 36 to 46 ps ahead, 67.0 ps over
# every sink, for 580 hold buffers; one BUFx4f gave 73.9 ps and two
# 56.0 ps (runs d0h-8a to d0h-8d, flow extraction).
FRP_MACRO_CLOCK_EARLY := BUFx16f_ASAP7_75t_L 2
FRP_MACRO_CLOCK_DELAY := BUFx2_ASAP7_75t_L 1

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# Hold ends within 5 ps count as failing, and a hold round at FF follows
# in each mode in a session of that corner alone, with the SDC read on the
# extracted wires. The two-corner rounds read the SDC before the
# extraction, so that the shift mode's tester budget took another
# reference register, and rx_rst_n into lane 0's reset synchronizer read
# +5 ps or more there, +2.1 ps in a one-corner session and +1.6 ps at
# sign-off (runs d0g-1 to d0g-3).
FRP_ECO_HOLD_MARGIN  := 5
FRP_ECO_HOLD_CORNERS := ff

# Every round reads the SDC on the extracted wires, as sign-off does, so
# that the port budgets count from sign-off's reference registers (run
# d0h-6). trace_ready's fanout is kept out of the shift round's hold
# repair, which padded it with a slower port buffer and two hold buffers
# and left it 24 ps short of setup at SS, while its shift hold held 11 ps
# at FF without them (runs d0h-1, d0h-6 and d0h-7).
FRP_ECO_SDC_ON_EXTRACTION := 1
FRP_ECO_SHIFT_KEEP_INPUTS := trace_ready

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Chains in clock-tree order (run lp-3)
FRP_CHAIN_ORDER := tree

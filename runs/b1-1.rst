Run b1-1: B1, the loss flag from base B0's spares
=================================================

1. Setup
--------

B1 adds STATUS bit 1 (``lost``) and IDENT's metal part 8'h01 to base B0
in the metal layers alone. ``make b1-gds`` takes B0's final DEF, checks
eco/b1_changes.txt against its generator (scripts/b1_changes.py), applies
it with the metal-only stage (flow/metal_eco.tcl), streams the GDS with the
final stage and compares it with B0's layer by layer. The sign-off
configuration signoff/frp_b1.toml freezes B0's base layers, pins, pin
order, outline and the grid layers V7 to M9, and its equivalence checks
compare with the resynthesis of B0's sources with eco/b1_rtl.patch.

The generator finds the nets the flag joins in B0's netlist:

========================  =========================================================
Signal                    Net in B0
========================  =========================================================
Overflow event, inverted  _13754_, QN of u_vc_tracker.overflow_pending
Trace drop or reset       _17278_, enable of the clock gate of TRACE_DROPS
Response drop or reset    _17279_, enable of the clock gate of RESPONSE_DROPS
Core reset, high          net4276, a 19-load branch of the synchronized reset
Scan enable               net550
STATUS miss               _18077_ or _18089_, two OR3 of compare_address, found by
                          evaluating the decode at all 4096 addresses
Read data bit 1           _18223_, input A of the NOR2 that forms read bit 1 of
                          count_value[1]
Clock                     clknet_leaf_91__15529_, the free-running leaf nearest the
                          flop (2.8 µm), 23 registers
Scan chain                chain 16, between gen_filter[3].u_filter.matched and
                          u_trace_packer.summary_record[5]
========================  =========================================================

The spares are taken island by island at the smallest distance to the nets
that each joins. The change uses the following ten cells.

======  ================  =====================================================
Island  Spare             Use
======  ================  =====================================================
25      spare_25_flop_1   the flag (DFFHQNx1), QN is b1_lost_n
25      spare_25_nand_1   lost or overflow
24      spare_24_andor_3  trace drop or response drop (AO22 as OR)
24      spare_24_nor_2    no event
24      spare_24_nor_1    next state, with the synchronous reset
24      spare_24_andor_0  scan multiplexer
24      spare_24_inv_1    scan_en's complement
12      spare_12_andor_3  STATUS miss (AO22 as OR)
23      spare_23_nor_2    STATUS selected and lost
20      spare_20_andor_0  read term of bit 1 (AO22 as OR)
======  ================  =====================================================

2. Two layouts
--------------

The first change list (run b1-1a, commit 4c17225 with the flow in the
working tree) put the flag's read gate on the input of count_value[1]'s
OAI22 and inserted the flop on the nearest link of chain 14. It passed
every check of the sign-off command but the record, with setup at SS of
+74.5 ps on compare_address[7] to count_value[1]. The review of the change
plan found three faults in it:

* The AO22 stood on the block's critical input of read bit 1, where B0 had
  164.8 ps of slack and B1 left 74.5 ps, 2.5 ps below B0's worst path.
* Chain 14 became the only 863-bit chain, one more shift cycle for every
  pattern.
* The 48-load reset branch net4275 reached M7, so rerouting it whole
  changed M7 and V6.

The second list (run b1-1b, commit 37c867b) puts the flag on input A of the
NOR2 ahead, which had 237.4 ps of slack in B0, through a NOR2 and an AO22,
joins a shortest chain between two stages on free-running leaves, and
takes the reset and scan enable branches by distance plus their pins' half
perimeter. It is B1.

3. Results
----------

The metal-only stage created 10 nets, moved 30 pins and connected 10 open
ones, and held 52,252 nets as special wires:

::

    router violations                            0
    design rule check of the patched layout      0
    nets whose wiring differs from the source    22
    nets new in the layout                       10
    other sections of the DEF                    identical
    metal ECO: PASS

The 22 rerouted nets are the 9 existing signal nets that gained a pin,
the clock leaf, the two IDENT tie nets and the 10 spares' tie nets that
lost their pins. The GDS changed on V1 to V5 and M2 to M6, and M1, every
layer below it, the cells' layers and M7 to M9 are unchanged:

::

    changed layers: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6 (drawing)
    held layers changed: none
    layer_diff: PASS

The sign-off command's run b1-1b passed 28 checks, with the frozen check
failing on one item, M1, which counted each new V1 landing as an M1
change although the landing lies inside the cell's M1 pin and the M1 mask
is unchanged. The frozen table now holds V7 to M9 alone, and a frozen-only
run passed 8 of 8 items: 0 cells added, removed, resized or moved, 32 nets
rerouted. The sign-off figures against B0's (release 1.4) follow.

==================================  ==================  ==================
Figure                              B1 (run b1-1b)      B0 (release 1.4)
==================================  ==================  ==================
Setup, func, SS / TT / FF           +76.6 / +195.1 /    +77.0 / +195.1 /
                                    +201.9 ps           +201.9 ps
Hold, func, SS / TT / FF            +28.2 / +15.8 /     +28.2 / +15.8 /
                                    +8.7 ps             +8.7 ps
Setup and hold, shift               +5576.8 ps SS,      +5577.9 ps SS,
                                    +8.7 ps FF          +8.7 ps FF
Power on the workload               47.569 mW           47.567 mW
Registers                           15,017              15,016
IR drop                             1.69%               1.69%
Router violations, DRC, LVS         0, 0, pass          0, 0, pass
==================================  ==================  ==================

The worst setup path at SS is B0's (trace_ready to the trace packer's read
pointer). The flag's own paths have +264.4 ps of setup at SS, and its new
scan links hold by +25.4 ps (into the flop) and +17.2 ps (out of it) at FF
in shift mode, so no spare buffer was needed. The clock leaf went from 23
to 24 sinks, and its mean arrival on the sign-off extraction from 317.5
to 318.1 ps at SS and from 187.3 to 187.7 ps at FF. core_clk skew and
insertion on the sign-off extraction stay at 30.0 and 326.0 ps at SS and
23.6 and 194.3 ps at FF, as B0's.

The own checks passed 22 of 22 on B1's layout (make b1-own-checks with the
run's extraction), among them the chain check with the flag's AO22 stage,
the shift test through chain 16 of 862 stages, the four-state check that
reads STATUS bit 1 as 0 after both resets, and the spare usage report (10
used, 902 left, no cell added, removed, moved or resized). The picture
runs/frp_b1_cells.png marks the used spares in green and their nets in
yellow.

4. Not checked
--------------

Antenna rules are not in the kit, so the new nets' antenna ratios are
unchecked. The sign-off DRC draws a sample of the die's windows, and the
windows that B1's changed shapes touch are listed in
runs/b1-drc-windows.txt with the draws that held them.

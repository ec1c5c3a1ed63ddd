Run c0-trial: a spare scan flop put on a chain of C0 by a metal-only change
==========================================================================

1. Setup
--------

The trial is not a release. ``make c0-trial`` takes C0's final DEF (SHA-256
717e3945e5cc, the layout of C0's sign-off run), writes a change list and a
new chain listing with scripts/c0_trial_changes.py, runs the metal-only
stage (flow/metal_eco.tcl) into build/frp_c0_trial, streams the GDS with
the flow's final stage and compares it with C0's layer by layer, holding
M1, every layer below it, the cells' layers, M8 and M9 as B1's build does.
``make c0-trial-signoff`` resynthesizes C0's sources with the trial's
patches (IDENT's metal part 8'h01, and the testbench's expected value
16'h1601) and runs the sign-off command on signoff/frp_c0_trial.toml,
whose frozen table starts from C0's final DEF and keeps base_layers, pins,
pin_order, outline and the layers V7, M8, V8 and M9.

The generator chooses by the following rules.

=================  ==========================================================
Item               Rule
=================  ==========================================================
Spare flop         the unused SDFHx1 spare nearest the die centre
Clock              the nearest leaf buffer whose registers lie outside the
                   lanes and which reaches the core_clk mux through buffers
                   alone (193 such leaves)
Scan enable        the net behind scan_en through buffers and pairs of
                   inverters with the least distance to the spare plus half
                   perimeter of its pins (660 nets)
Chain link         the link nearest the spare in a shortest core_clk chain,
                   between two stages on free-running leaves whose SI net is
                   the QN net of the stage before
=================  ==========================================================

It chose spare_26_flop_2, 1.8 µm from the die centre. The change list
follows, without its comments.

::

    net c0_trial_spare_qn
    connect _46589_ A u_config.u_ident.gen_bit\[0\].high
    connect spare_26_flop_2 CLK clknet_leaf_249__15530_
    connect spare_26_flop_2 SE net439
    connect spare_26_flop_2 SI _13451_
    connect spare_26_flop_2 QN c0_trial_spare_qn
    connect gen_filter\[1\].u_filter.partial_mismatch\[4\]$_DFF_P_ SI c0_trial_spare_qn

The first line moves IDENT's bit 0, read by one pin, from its TIELO to the
TIEHI beside it. The spare is clocked from a leaf buffer 12.9 µm away,
takes SE from a four-load branch of scan_en, and joins chain 9 (861
stages) between position 751 (gen_filter[3].u_filter.partial_mismatch[3])
and 752, 27.7 µm from the middle of that link. Its D stays on its tie
cell, so the flop loads 0 in every capture and changes no function. The
trial's listing (build/frp_c0_trial/cts/scan_chains.txt) gives chain 9 a
length of 862 with the spare at position 752, and differs from C0's only
there and in its first comment line.

2. Results
----------

The stage created 1 net, moved 5 pins, connected 1 open pin, and held
53,344 nets as special wires:

::

    nets touched                                 7: _13451_ c0_trial_spare_qn clknet_leaf_249__15530_ net439 spare_26_flop_2_tied {u_config.u_ident.gen_bit\[0\].high} {u_config.u_ident.gen_bit\[0\].low}
    router violations                            0
    design rule check of the patched layout      0
    nets whose wiring differs from the source    6 (the touched nets but the new one)
    other sections of the DEF                    identical
    metal ECO: PASS

The GDS changed on V1 to V6 and M2 to M7. The clock leaf, routed again
whole, reached M7 on one shape (0.39 µm² of XOR). M1, every layer below
it, the cells' layers, V7, M8, V8 and M9 are unchanged:

::

    held layers changed: none
    layer_diff: PASS

The first sign-off run wrote the record (``SIGNOFF_FLAGS=--record``, 24
rows of frp-c0-trial in runs/signoff.csv) and passed every other check.
The second run compared with it:

::

    PASS  frozen       8 of 8 items passed, 147 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS frp-c0-trial: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check found 0 cells added, removed, resized or moved and 7 nets
rerouted. The following table compares the trial's sign-off figures with
C0's run on the same base layout.

==================================  ==================  ==================
Figure                              C0                  Trial
==================================  ==================  ==================
Setup, func, SS / TT / FF           +77.8 / +196.6 /    +78.4 / +196.6 /
                                    +203.4 ps           +203.4 ps
Hold, func, SS / TT / FF            +26.7 / +14.1 /     +26.7 / +14.1 /
                                    +7.9 ps             +7.9 ps
Setup, shift, SS                    +5581.9 ps          +5581.7 ps
Hold, shift, SS / FF                +26.7 / +7.9 ps     +26.7 / +7.9 ps
Power on the workload               47.957 mW           47.961 mW
Timed endpoints                     62,622              62,624
core_clk mean arrival, SS           268.48 ps           268.50 ps
Clock skew                          68.4 ps             68.5 ps
Wire length, vias                   367,075 µm,         367,151 µm,
                                    558,156             558,185
Router violations, DRC              0, 0                0, 0
==================================  ==================  ==================

The worst hold path in shift mode is C0's, so the spare's two new links
hold by at least +7.9 ps at FF. The run's figures are read from its
report.json. The trial's two runs gave the same figures but for the
simulator's run time.

The own checks (``make c0-trial-own-checks``) passed 21 of 21 on the
trial's layout. The shift test read the trial's listing and shifted
through all 20 chains without a mismatch, chain 9 among them with 862
stages. The capture test passed for core_clk and lane 0, the floorplan
check passed 70 items with the spare's three stage items, and the spare
usage report gave 1 spare used, 699 left, and no cell added, removed,
moved or resized.

3. Check of a spare stage
-------------------------

The floorplan and scan check (scripts/check_floorplan.tcl) takes a spare
SDFH flop on a chain as a stage of its own and reports three items for
it. SE must trace to the scan_en port through buffers and pairs of
inverters, SI to the QN of the stage before it in the listing (or to its
chain's scan_in), and the next stage's SI (or scan_out) to its own QN. A
spare SDFH flop off the chains counts among the spare flops and no longer
as a scan flop outside a chain. The B0 and B1 reports of the check were
byte for byte equal before and after the change, B1's own checks passed
22 of 22 with it (the AO22 stage selftest among them), and C0's report
changed on one item, from 152 scan flops not in a chain (FAIL) to 0 with
152 spare flops off the chains.

``make c0-trial-spare-selftest``, one of the trial's own checks, writes a
copy of the final DEF and netlist with the spare's SE moved back to
spare_26_flop_2_tied. Its results are given in the following table.

==================  ==========================================================
Check on the copy   Result
==================  ==========================================================
Floorplan check     fails on this line alone (1 of 70 items):
                    ``chain 9 stage 752 spare_26_flop_2 SE pin
                    spare_26_flop_2_tie/L  port scan_en  FAIL``,
                    where the layout passes the same item
Shift test          chain 9: 200 bits compared, 103 mismatches, and 0 on
                    the 19 other chains
Capture test        chain 9: 862 bits unloaded, 397 mismatches, and 0 on
                    the 19 other chains
==================  ==========================================================

The capture test sees the tied SE, but only through its unload: the spare
captures its tied D correctly and then loads that D again on every shift
clock, so the values of the 752 stages ahead of it are lost.

4. Not checked
--------------

Only SE was faulted in a selftest. A wrong SI or QN of the spare stage
would fail its own item and the chain links count together, and was not
tried. The spare's D stays tied, so the trial shows a scan stage added by
metal, not a functional fix, and no spare gate carried logic. The link
chosen lies 27.7 µm from the spare, because only direct links of the
three 861-stage chains qualify. The spare's link slacks were not reported
on their own. The DRC deck drew 36 of the die's 160 windows in both
runs, the same default draw.

Run lp-5: the revision's build and sign-off
===========================================

1. Setup
--------

Run lp-5 is the revision as ``make lp-gds`` built it from commit a1563d6,
with the settings of flow/frp_lp.mk: ICGx2 clock gates for enable groups of
two registers or more, the tree's slew aim at 70 ps, and scan chains in
tree order. Synthesis put in 341 gates for 3,271 registers and left 16 bits
in small sets and 162 with a late or untimed enable ungated. The scan stage
tied the 341 test enables to scan_en. The lane step after the tree builder
removed three middle buffers under lane 0's root. The functional ECO
round found no end to repair and kept the routed database, and the shift round repaired 22
ends at synchronizers. The sign-off command ran every check:

::

    signoff run signoff/frp_lp.toml --out build/signoff/frp-lp.lp5

It passed 29 checks and failed record alone, since runs/signoff.csv had no
row for frp-lp yet. The own checks ran on the layout with ``make
lp-own-checks``: 17 passed and the hold buffer selftest failed, on a cut
hold buffer that left a gate input undriven (its fix is in commit 0ab320b,
and the selftest then passed). A second build from commit 8e5f512, whose
settings file differs in its comments alone, gave the same final DEF and
GDS (SHA-256 d0574cab... and 60beb7c6...).

2. Power
--------

The command gave 47.88 mW on the workload against the goal of 48.2 mW
and release 1.1's 51.21 mW, of which 31.14 mW are the macros' in both. The
following table gives the power outside the macros by unit, in mW, from
scripts/power_breakdown.py on the command's instance table.

=================  ===========  ======  ======
Unit               Release 1.1  lp-5    Change
=================  ===========  ======  ======
Lane receivers     2.296        2.306   +0.010
Align              1.939        1.947   +0.008
VC tracker         2.485        1.819   -0.666
Reader             1.659        1.088   -0.571
Decoder            0.191        0.196   +0.005
Filters            1.320        1.386   +0.066
Trace packer       1.781        1.114   -0.667
Completion queue   2.262        0.716   -1.546
Buffer banks       0.648        0.670   +0.022
Configuration      0.527        0.525   -0.002
Other logic        0.033        0.038   +0.005
Clock network      4.681        4.659   -0.022
Hold buffers       0.249        0.279   +0.030
Total              20.072       16.742  -3.330
=================  ===========  ======  ======

The following table gives the same by kind.

========================================  ===========  ======
Kind                                      Release 1.1  lp-5
========================================  ===========  ======
Registers behind the RTL's gates          0.747        0.742
Enable registers (3,167; 3,271 gated)     4.460        1.299
Free-running registers, core_clk          4.939        4.752
Free-running registers, lane clocks       1.752        1.754
Clock tree buffers and muxes              4.608        4.334
RTL clock gates                           0.073        0.072
Inferred clock gates                      --           0.253
Combinational logic and data buffers      3.243        3.257
Hold buffers                              0.249        0.279
Leakage of the cells, all Vts             0.058        0.059
========================================  ===========  ======

The revision recovers 3.33 mW, 16.6% of the 20.07 mW outside the macros.
The 341 gates hold 3,271 registers: 1,548 in the completion queue at an
enable share of 0.3%, 608 in the VC tracker (1.7%), 571 in the reader
(41.2%) and 544 in the trace packer (8.4%).

The placer put each gate at its registers, and the tree builder built
under the gates where their registers spread. ``make lp-gate-placement``
gives the following figures.

::

    inferred gates 341, 278 driving their registers directly, 63 through tree buffers
    gate to the centre of its registers: median 2.1, 90% 4.7, most 13.4 um
    span of a gate's registers: median 6.6, 90% 21.1, most 128.7 um

3. Timing and clocks
--------------------

The following table gives the sign-off figures and the own checks' against
release 1.1's.

==================================  ==================  ==================
Figure                              Release 1.1         lp-5
==================================  ==================  ==================
Setup, func, SS / TT / FF, ps       +101.3/+196.9/      +76.3/+195.8/
                                    +203.4              +202.9
Hold, func, SS / TT / FF, ps        +22.1/+14.9/+9.7    +27.0/+16.2/+8.6
Setup and hold, shift, ps           +5599, +9.7         +5623, +8.6
core_clk skew, insertion, SS, ps    29.1, 308.2         25.5, 297.2
core_clk skew, insertion, FF, ps    --                  20.0, 180.0
rx insertion, spread, SS, ps        108.7, 4.4          109.1, 4.4
Lane offset SS, ps                  -25.3 to +26.1      -26.5 to +27.9
Lane offset FF, ps                  -16.0 to +6.1       -17.5 to +6.9
Port register skew core/rx/scan     6.4/1.5/24.3        8.5/1.5/30.3
Clock slew at TT, ps (limit 60)     --                  41.9
IR drop, %                          1.75                1.69 (11.83 mV)
Hold buffers, shift only            739, 220            678, 42
SLVT share of cells                 1.73%               1.64% (836)
Utilization at the floorplan        56.04%              55.13%
==================================  ==================  ==================

The worst setup path at SS is the VC tracker's 32-bit protocol error
count (u_vc_tracker.protocol_errors[0] to [31], +76.2 ps). The path
classes on the command's extraction give the inferred gate enables +181.7
ps of setup at SS and +66.6 ps of hold at FF, and the RTL's gate enables
+171.7 and +75.8 ps:

::

    RTL clock gate enables         171.7   0.0   0   148.9   0.0   0   (SS)
    inferred clock gate enables    181.7   0.0   0   133.3   0.0   0   (SS)
    inferred clock gate enables    507.4   0.0   0    66.6   0.0   0   (FF)

4. Function and layout
----------------------

The bench gave 1000 and 1000 flits per 1000 cycles, a trigger bound of
13.99 core cycles and a shortest trigger pulse of 2 cycles. The register
count is release 1.1's, 15,016. The rtl check proved the netlist equal to
the RTL but for the five abort_pending points of every build, which rest on
random cycles, and the equivalence check proved the placed netlist with the
synthesis hints. Scan shift passed through all 20 chains, scan capture
unloaded all 20 chains without a mismatch, and the four-state reset check
passed on the RTL and the netlist. The frozen check found 0 changes of
pins, pin order and outline against release 1.1's final DEF, and the LEF
equals release 1.1's byte for byte. No signal runs above M7, and the router
left no violation. DRC passed with no judged marker on 38 of 187 windows,
and LVS passed.

5. Not checked
--------------

The workload is the testbench's, at the full link rate. The static IR drop
is judged; a dynamic drop, where many enables rise together, is not. The
DRC deck drew 38 windows of this layout. The four-state check judges
trace_valid and the trigger outputs after reset, not every register behind
a gate.

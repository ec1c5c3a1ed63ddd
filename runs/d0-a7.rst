Run d0-a7: what sets the leaf size of C0's clock trees
=====================================================

1. Question
-----------

C0's five clock trees hold 1,843 buffers (596 BUFx4) against base B0's 961
(15 BUFx4) for the same 15,033 sinks, by the tree builder's report and in
the final layouts alike, and C0 needs 886 hold buffers against
B0's 613 (finding A7 of the design review, section "Compact Derivative
C0"). The two builds have the same tree settings: a slew aim of 70 ps,
clusters of at most 40 sinks and no bound on a cluster's span. The tree
builder's log line LPN-0154 reads the same in both: leaves aim at 70 ps
"where the rows have room" and drive 40 pins at most.

2. Measurements
---------------

``make leaf-histogram`` (scripts/leaf_histogram.tcl) reads a tree
database and gives, for each clock, the tree buffers, those below a clock
gate, the registers that a gate or mux drives without a buffer, the
registers per leaf and the span of each leaf (half perimeter round the
leaf buffer and its registers). Every run below is at the cts stage, after
hold repair, and the hold buffers are those of the final layout by the
hold buffer report where the run was routed. Runs a7, a7b, e1 and e3 lay
out C0's own synthesized netlist, and each changes one thing against C0.

The tree buffers count all five clock trees, of which core_clk's holds
1,783 in C0 and 800 in D0. The tree builder's report gives the same
totals, except in run a7, whose tree stage removed two middle buffers of
lane 3 after the report of 1,000 and left 998 in its database. Routing
repair added or removed no tree buffer in the routed layouts (B0, C0, e1,
e3 and D0), so their final layouts hold the counts of the table.

======================= ======== ======== ======== ======== ======== ======== ========
Figure, core_clk        B0       C0       a7       a7b      e1       e3       D0
======================= ======== ======== ======== ======== ======== ======== ========
Change against C0       --       --       B0's     hold     cluster  skew     D0's
                                          core     channels span     bound    netlist
                                                   1.08 µm  ≤ 35 µm  40 ps    (d0-1)
Core utilization        65.8%    75.4%    65.8%    75.6%    75.4%    75.4%    --
Tree buffers, 5 clocks  961      1,843    1,000    1,783    1,184    938      843
Tree buffers per sink    0.064    0.123    0.067    0.119    0.079    0.062    0.056
BUFx4                   15       596      15       426      239      302      85
Buffers below gates     694      1,463    679      1,514    913      680      680
Registers without       2,371    816      --       --       2,581    2,410    3,062
a buffer below a gate
Registers per leaf      16.9     10.0     16.9     10.8     12.9     16.8     17.3
Mean leaf span (µm)     29.8     15.5     --       --       24.1     26.5     45.0
Hold buffers            613      886      --       --       496      566      659
======================= ======== ======== ======== ======== ======== ======== ========

The leaves of each build by the registers they drive are given in the
following table (core_clk, cts stage).

=========== ===== ===== ====== ====== ====== ===== =====
Build       1-4   5-8   9-12   13-16  17-24  25+   All
=========== ===== ===== ====== ====== ====== ===== =====
B0          2     30    104    280    201    113   730
C0          81    489   430    242    92     23    1,357
e1          59    138   322    206    94     104   923
e3          0     30    81     297    227    102   737
D0 (d0-1)   0     10    84     280    156    131   661
=========== ===== ===== ====== ====== ====== ===== =====

3. Cause
--------

The leaf size is set by the tree builder's skew bound of 15 ps, which the
flow gives every build. In B0's core the builder meets it with leaves of
about 17 registers. In C0's core, 75% full against 66%, it clusters the
registers over half the span, 15.5 µm against 29.8 µm, and puts a buffer
below most clock gates: a twelve-register gate of the completion queue
gets a BUFx16f beside it in 117 of 129 cases, where B0's gates drive their
registers directly. Run e3 changes only the bound, to 40 ps (half the
limit of 80 ps), on C0's netlist in C0's outline, and builds B0's tree:
938 buffers, 16.8 registers per leaf, 2,410 registers driven by their gate
or mux directly, and 171 hold buffers at the tree stage against C0's 332.
Its core_clk insertion at SS is 309.5 ps at the tree stage (C0 307.3 ps)
and its skew 32.8 ps (C0 23.0 ps).

The other runs rule out the rest. C0's netlist in B0's core (a7) builds
B0's tree, so the netlist is not the cause. Row fill near the leaves does
not explain it: within each build, leaves in rows of 0.60 to 0.70 fill are
as small as those in fuller rows, and giving 890 µm² of the hold channels
back to the rows (a7b) brings the fill near the leaves from 0.83 to 0.75
with 3% fewer buffers. A bound of 35 µm on the cluster span (e1) takes the
buffers to 1,184 but adds 34 ps of insertion. The builder's log line
LPN-0154 reads the same in every run, so the link between the bound and
the core's fill is read from these runs alone.

The hold buffers by class are given in the following table, from the
hold buffer report of each final layout.

======================= ====== ====== ====== ====== ======
Class                   B0     C0     e1     e3     D0
======================= ====== ====== ====== ====== ======
Shift only              32     40     44     49     30
Macro pins              365    477    216    199    273
Lane crossings          --     62     26     37     51
Reset synchronizers     --     7      6      8      4
Ports                   --     128    101    116    142
Register to register    80     172    103    157    159
All                     613    886    496    566    659
======================= ====== ====== ====== ====== ======

B0's figures are those of the design review's finding A7, which gives
no other class. Run e1 was routed. Against C0 it draws 47.642 mW against 47.957 mW, holds
496 hold buffers against 886 (44 shift only, 216 at macro pins, 103
register to register, against 40, 477 and 172), and meets setup at SS by
79.4 ps and hold at FF by 7.5 ps on the flow's extraction.

4. D0
-----

D0 takes the bound of 40 ps with a slew aim of 80 ps (flow/frp_d0.mk). D0
has 564 clock gates with registers behind them (408 inferred and 156 of
the RTL) against C0's 470, over 12,131 of its 15,017 registers against
10,763. On D0's final netlist the bound of 15 ps gave 1,623 tree buffers
and 389.7 ps of insertion at SS, over the limit of 350 ps, with an aim of
80 ps, and 340.5 ps with an aim of 90 ps. The bound of 40 ps gives 843
tree buffers, 800 of them on core_clk, by the builder's report at the tree
stage, keeps the same 843 in the final layout, and gives 327.6 ps of
insertion at the route stage (run d0-1). The span bound deepened an
earlier D0 netlist to 391.9 ps and is left off.

5. Not checked
--------------

Runs a7, a7b and e3 were not taken to sign-off, and a7 and a7b were not
routed. The span bound was tried at 35 µm and the skew bound at 40 ps
alone.
Neither the builder's rule for a cluster's span nor its link to
utilization is documented, so it may change with the router's version.
The layout of D0's final netlist at the bound of 15 ps was not kept, and
its 1,623 tree buffers were noted without their stage or clocks.

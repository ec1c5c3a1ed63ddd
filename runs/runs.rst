Layout runs of frp
==================

1. Runs
-------

Runs place-1 to place-4 placed the same synthesized netlist from the working
tree: 53,112 cells with 17,500 registers at FILTER_COUNT = 8 (SHA-256 of the
netlist begins ead0d13320bf). Run place-5 placed 45,861 cells with 15,008
registers at FILTER_COUNT = 6, on a core of 104.166 by 156.060 um. Each
placement run ends with a trial global route that is not kept. Setup slack is
taken at SS, first with placement parasitics and then, in brackets, with
global-route parasitics. Hold and routing DRC are judged only behind the clock
tree and detailed routing, which no placement run reached. Area is the cell,
tap and macro area over the core, which is 110.376 by 165.510 um for runs
place-1 to place-4.

The following table gives one line for each run.

============  ============  ==================  ================  ===============  ===================  =======  ==============  =======  =================
Run           Commit        Stage reached       WNS core_clk ps   WNS rx ps        TNS ps               Hold     Overflow        DRC      Area um2
============  ============  ==================  ================  ===============  ===================  =======  ==============  =======  =================
place-1       working tree  trial global route  66.4 (62.7)       153.7 (154.6)    0 (0)                not run  0               not run  12,099 (66%)
place-2       working tree  trial global route  -78.5 (-457.0)    135.8 (-131.7)   -769.7 (-227,707.4)  not run  151,228 tracks  not run  12,305 (67%)
place-3       working tree  trial global route  87.3 (78.4)       152.3 (154.7)    0 (0)                not run  0               not run  12,096 (66%)
place-4       working tree  trial global route  13.9 (30.7)       152.8 (153.9)    0 (0)                not run  0               not run  12,080 (66%)
place-5       7c21f1e       trial global route  47.7 (57.3)       153.3 (153.8)    0 (0)                not run  3 tracks        not run  10,718 (66%)
cts-1         working tree  clock tree          60.6              265.4            0                    9.4      not run         not run  not kept
route-1       working tree  detailed route      95.3              248.4            0                    8.9      0               1,571    13,115 (72%)
route-2       working tree  GDS                 70.2              207.8            0                    4.4      0               0        13,048 (71%)
route-3       working tree  GDS                 119.9             208.4            0                    0.7      0               0        12,913 (70%)
route-4       working tree  GDS                 101.4             209.2            0                    5.6      0               0        11,513 (71%)
route-5       working tree  GDS                 102.0             209.2            0                    6.7      0               0        11,514 (71%)
signoff-1     b11a71b       full sign-off       112.2             209.2            0                    6.3      0               0        11,571 (71%)
signoff-2     49c81c2       full sign-off       101.8             178.0            0                    9.4      0               0        10,856 (67%)
release-1.0   fd8672f       release bars        101.8             178.0            0                    9.4      0               0        10,856 (67%)
eco-1         c50e08f       ECO to GDS          101.3             178.0            0                    9.7      0               0        10,861 (67%)
release-1.1   c50e08f       release bars        101.3             178.0            0                    9.7      0               0        10,861 (67%)
1g25-start    c50e08f       timing at 0.8 ns    12.4              177.6            0                    9.7      not run         not run  10,861 (67%)
1g25-1        working tree  full sign-off       64.9              176.8            0                    9.8      not recorded    0        11,091 (68%)
1g25-2        working tree  full sign-off       47.1              176.6            0                    5.5      not recorded    0        11,079 (68%)
1g25-3        working tree  full sign-off       51.6              176.6            0                    9.7      1 track         0        11,073 (68%)
release-1.2   0746466       release bars        51.6              176.6            0                    9.7      1 track         0        11,073 (68%)
lp-start      0746466       power of rel. 1.1   101.3             178.0            0                    9.7      not run         not run  10,861 (67%)
lp-1          working tree  power and timing    119.4             176.0            0                    7.9      not recorded    --       not recorded
lp-2a         working tree  power and timing    46.2              not recorded     0                    9.4      1 track         0        not recorded
lp-2b         working tree  power and timing    28.4              not recorded     0                    5.8      not recorded    0        not recorded
lp-2c         working tree  clock tree          not run           not run          not run              not run  not recorded    0        not recorded
lp-3          working tree  power               not run           not run          not run              not run  not recorded    0        not recorded
lp-4a         working tree  clock tree          not run           not run          not run              not run  not recorded    0        not recorded
lp-4b         working tree  power               not run           not run          not run              not run  not recorded    0        not recorded
lp-5          a1563d6       full sign-off       76.3              176.0            0                    8.6      1 track         0        10,815 (67%)
release-1.3   8bf133d       release bars        76.3              176.0            0                    8.6      1 track         0        10,815 (67%)
b0-1a         working tree  full sign-off       --                not recorded     --                   --       not recorded    0        not recorded
b0-1b         working tree  full sign-off       93.8              not recorded     0                    9.0      not recorded    0        not recorded
b0-1c         working tree  full sign-off       122.6             not recorded     0                    7.1      not recorded    0        10,940 (67%)
b0-1d         8489f75       full sign-off       77.0              not recorded     0                    8.7      not recorded    0        10,918 (67%)
b0-trial      8489f75       full sign-off       76.6              not recorded     0                    8.7      not recorded    0        10,918 (67%)
release-1.4   8489f75       release bars        77.0              not recorded     0                    8.7      not recorded    0        10,918 (67%)
b1-1a         4c17225       full sign-off       74.5              not recorded     0                    8.7      not recorded    0        10,918 (67%)
b1-1b         37c867b       full sign-off       76.6              not recorded     0                    8.7      not recorded    0        10,918 (67%)
release-1.5   bd0c22c       release bars        76.6              not recorded     0                    8.7      not recorded    0        10,918 (67%)
c0-1          43ea09a       full sign-off       77.8              not recorded     0                    7.9      0               0        11,011 (78%)
c0-trial      0d3733b       full sign-off       78.4              not recorded     0                    7.9      not recorded    0        11,011 (78%)
release-1.6   322f534       release bars        77.8              not recorded     0                    7.9      0               0        11,011 (78%)
d0-a7         working tree  clock tree, e1 GDS  79.4 (e1)         not recorded     0                    7.5      not recorded    not run  not recorded
d0-1          2eb1616       full sign-off       91.0              175.2            0                    8.5      0               0        10,818 (77%)
release-1.7   7871269       release bars        91.0              175.2            0                    8.5      0               0        10,818 (77%)
d0g-start     a30e469       clock tree          25.7              175.6            0                    6.6      not run         not run  not recorded
d0g-1         a30e469       full sign-off       41.3              174.2            0                    1.6      0               0        10,881 (77%)
d0g-2         working tree  full sign-off       41.2              174.2            0                    1.6      0               0        10,882 (77%)
d0g-3         063a433       full sign-off       41.2              174.2            0                    10.1     0               0        10,883 (77%)
release-1.8   4b4d09f       release bars        41.2              174.2            0                    10.1     0               0        10,883 (77%)
d0h-start     4ff9120       clock tree          22.0              174.2            0                    6.3      not run         not run  not recorded
d0h-1         4ff9120       full sign-off       -23.9             not recorded     -147.9               9.9      not recorded    0        10,872 (77%)
d0h-2         97b1fee       GDS, flow only      not recorded      not recorded     not recorded         --       0               0        not recorded
d0h-3         working tree  GDS, flow only      not recorded      not recorded     not recorded         --       0               0        not recorded
d0h-4         working tree  clock tree          not recorded      not recorded     not recorded         --       not run         not run  not recorded
d0h-5         7bcbdd7       GDS, flow only      not recorded      not recorded     not recorded         --       0               0        not recorded
d0h-6         7bcbdd7       GDS, flow only      -29.1             173.7            -841.4               --       0               0        not recorded
d0h-7         7bcbdd7       full sign-off       18.8              not recorded     0                    10.3     0               0        10,844 (77%)
release-1.9   9bea447       release bars        18.8              173.4            0                    10.3     0               0        10,844 (77%)
d0h-8a        working tree  GDS, flow only      36.4              not recorded     0                    10.4     2 tracks        0        not recorded
d0h-8b        working tree  GDS, flow only      28.4              not recorded     0                    9.9      3 tracks        0        not recorded
d0h-8c        working tree  detailed route      not recorded      not recorded     not recorded         --       4 tracks        239      not recorded
d0h-8d        cb280c8       full sign-off       14.5              174.8            0                    10.2     2 tracks        0        10,851 (77%)
release-1.10  41c2908       release bars        14.5              174.8            0                    10.2     2 tracks        0        10,851 (77%)
============  ============  ==================  ================  ===============  ===================  =======  ==============  =======  =================

Run place-5 is the last placement-only run. The record of each run gives its
settings, failing paths and decisions.

Runs cts-1 to route-3 built clock trees and routes on the netlist of eight
filters with the MARK flag (SHA-256 begins 94206fe7a988), and runs route-4
and route-5 on the netlist of run place-5 (95b68c4ed75b). Their slack is
taken at SS behind the clock tree, on placement parasitics for run cts-1, on
global-route parasitics for run route-1 and on extracted parasitics after
the ECO stage for the others. Hold is the worst hold slack at FF on the same
parasitics. Their area is that of the routed design before the ECO stage.
Runs route-2 to route-5 placed a copy of the floorplan scripts with the pin
and macro column changes that run route-1 calls for, which the repository's
floorplan scripts hold from commit b11a71b on. Runs route-4 and route-5 went through
``make gds`` from the synthesized netlist to the GDS. Run signoff-1 rebuilt
the layout of run route-5 from commit b11a71b with ``make gds`` and ran the
full sign-off on it.

From run signoff-2 on, every run is built from the commit that it names, in
a fresh clone with an empty build folder. Run signoff-2 was built so from
commit 49c81c2 by ``make signoff``, which rebuilds to the GDS and runs the
sign-off command and the own checks. Its setup slack is sign-off's at SS
for core_clk and the ECO stage's for the rx clocks, its hold is sign-off's
at FF, and its area is the cell and macro area over the core. Release 1.0
was built the same way from commit fd8672f, with the hand-off views, and
passed the release bars; its layout equals that of run signoff-2.
Run eco-1 is ECO 1 on that layout, built with it in the fresh clone of
commit c50e08f by ``make signoff``, and run release-1.1 is the same build
under the release bars of its configuration frp-eco1. Its setup slack is
sign-off's at SS, its rx figure the ECO stage's, and its area adds the
ECO's 24 cells. The flow was also rebuilt in the working tree at
commits a47c0cb, 4cb3db3 and 994dfe9 while they were made; those builds are
not recorded as runs, and the figures in their commit messages come from
them.

Runs 1g25-start to 1g25-3 belong to the 1.25 GHz grade, whose core_clk
period is 800 ps. Run 1g25-start timed release 1.1's layout with the
grade's constraints; its figures are sign-off's, with the rx figure from
the path class script on the same extraction. Runs 1g25-1 to 1g25-3 were
built by ``make grade-gds`` in the working tree from the commits that their
records name, and ran the full sign-off. Their setup and hold are
sign-off's (hold is the worst of both modes at FF), the rx figure is the
route stage's for runs 1g25-1 and 1g25-2 and the path class script's for
run 1g25-3, and the overflow is the global route's after repair. The DRC
column is the router's violations and the sign-off deck's judged markers.
Release 1.2 was built from commit 0746466 in a fresh clone by ``make
signoff`` and passed the release bars of frp-1g25; its layout equals that
of run 1g25-3.

Runs lp-start to lp-5 belong to the low-power revision, at release 1.1's
period of 888.9 ps. Run lp-start is release 1.1's layout of release 1.2's
sign-off, and its figures are that run's. Runs lp-1 to lp-4b were built by
``make lp-gds`` in the working tree, each in a folder of its own with one
setting changed on the command line as its record gives, and ran the
sign-off checks that their records name. Their setup and hold are
sign-off's where the power and timing checks ran, the rx figure is the
path class script's, and their power is in their records. Run lp-5 was
built from commit a1563d6 and ran the full sign-off; its rx figure is the
path class script's on sign-off's extraction. The DRC column of the lp
runs is the router's violations.

Runs b0-1a to b0-1d are the four layouts of base B0 that run b0-1
records: the first with tie nets named like their tie cells, which stopped
eight checks, the second with the final mix, the third with the spares
locked at placement, and the fourth, release 1.4's layout, with them
locked after the tree. Their hold column is sign-off's at FF, and their
DRC column the router's violations. Run b0-trial is the metal-only change
on a copy of the fourth, built in the working tree at that commit.

Runs b1-1a and b1-1b are the two layouts of B1 that run b1-1 records, each
built from B0's final DEF with the change list of its commit and the flow
in the working tree: the first with the flag's read gate on the critical
input of count_value[1] and on chain 14, the second, release 1.5's layout,
after the review. Their DRC column is the router's violations.

Run d0-a7 tests the cause of C0's doubled clock trees on C0's own netlist,
run by run at the tree stage, with runs e1 and e3 taken to the GDS and e1
to the power check. Run d0-1 is D0's layout in C0's outline and pins,
after the trial layouts that its record gives. Release-1.7 is the release
run on that layout at commit 7871269, and ``make signoff`` on a fresh clone
of the same commit rebuilt the same DEF and GDS. D0's hold column is the functional hold at FF; its shift hold
is 5.1 ps at SS.

Run d0g-start is the grade's first synthesis at 0.8 ns with D0's settings,
read at the tree stage with wires estimated from placement, so its hold
column is the tree stage's FF hold on those wires. Run d0g-1 took it to
GDS unchanged. Runs d0g-2 and d0g-3 redid the ECO and finish stages of
d0g-1's routed database in scratch builds, d0g-3 with the settings that
commit 063a433 gives the grade, and ``make d0-1g25-gds`` on that commit
rebuilt d0g-3's final DEF and GDS (SHA-256 152b55af and 3740040b). The
grade's hold column is the worst hold of both modes, at FF. Its rx column
is the flow's figure after the ECO. Release-1.8 is the release run on
that layout at commit e86f09f, and ``make signoff`` on a fresh clone of
commit 4b4d09f rebuilt the same DEF and GDS.

Run d0h-start is the 1.4 GHz grade's first synthesis at 0.714 ns with the
1.25 GHz grade's settings, read at the tree stage in a one-corner session
with wires estimated from placement; its hold column is the tree stage's
FF hold. Run d0h-1 took it to GDS and missed setup on trace_ready at
sign-off. Runs d0h-2 to d0h-5 moved the macros' clock in scratch builds
from d0h-start's placement, and runs d0h-6 and d0h-7 redid routing, the
ECO and the finish stage on d0h-5's tree. The rows marked flow only were
judged by their hold buffers and clock arrivals (runs/d0h-2.rst), and
d0h-6's figures are those of the path classes in a one-corner session on
the flow's extraction. ``make d0-1g4-gds`` at commit 8b05421 rebuilt
d0h-7's final DEF and GDS (SHA-256 ff4a4bf8 and ae01fde5).

Run d0h-8 built four layouts of the grade from synthesis, each with one
tree setting changed in a copy of the grade's settings file, to bring the
macros' clock within the skew limit over every core_clk sink
(runs/d0h-8.rst). Rows a and b give setup and hold of a one-corner
session on the flow's extraction, layout c reached detailed routing
alone, and layout d's record run at commit cb280c8 gave the row d0h-8d.
Their overflow is the global route's last count, which detailed routing
cleared in layouts a, b and d. Layout c's router
left 239 violations after five rounds, and the extraction refused the
layout for 99 shorts. ``make d0-1g4-gds`` at
commit 92f9610 rebuilt layout d's final DEF (SHA-256 481225124f95).

Run c0-1 is C0's first layout in the compact outline (core 94.770 by
149.040 µm), with the settings of commit 43ea09a. Its overflow is that of
the routing stage's global route, its DRC column the router's violations,
and its area the sign-off command's cell area with the macros over C0's
core.

2. Pictures
-----------

B1's picture (frp_b1_cells.png) is drawn by ``make b1-picture``
(scripts/b1_picture.tcl) from the final DEF of run b1-1b, over the area
of the used spares, with the ten spares in green and the nets on their
pins in yellow.

Base B0's routed picture (frp_b0_routed.png) is drawn by ``make
b0-spare-picture`` (scripts/spare_picture.tcl) from the final DEF of run
b0-1d, with the spares and their tie cells in green and IDENT's tie pairs
in yellow.

The revision's routed picture (frp_lp_routed.png) is drawn by ``make
lp-gate-picture`` (scripts/gate_picture.tcl) from the final DEF of run
lp-5, with the 341 inferred clock gates in green and the RTL's 140 gates
in yellow, and signal wires, supplies and fill hidden.

The grade's routed picture (frp_1g25_routed.png) is drawn by ``make
grade-picture`` from the final DEF of run 1g25-3, in the same way as
release 1.0's. The routed picture (frp_routed.png) is drawn by ``make routed-picture``
(scripts/picture.tcl) from the final DEF of run signoff-2, with the supply
nets hidden. The picture of the ECO cells (frp_eco1_cells.png) is drawn by
``make eco1-picture`` (eco/eco1_picture.tcl) from the final DEF of run
eco-1: the 24 new cells in green and the eight trigger registers in yellow,
with wires and fill hidden.

The pictures in this folder are generated by ``make pictures``
(scripts/picture.tcl) from the placed DEF of run place-5, and are committed
with that script. They show the placed layout with the supply nets hidden
(frp_placed.png), the placement density (frp_density.png) and the RUDY
estimate of routing congestion (frp_congestion.png).

3. Density beside the macro column
----------------------------------

The same script measures the cell density on each side of the macro column,
over the column's height. The hold channels at the macro pin edges are left to
the hold buffers by global placement, so the density is also given over the
rows outside them.

The following table gives the figures of run place-4.

======  ==========  =========  ===========  =======  =====================
Side    Cells um2   Rows um2   Channel um2  Density  Density outside channel
======  ==========  =========  ===========  =======  =====================
West    1,505.4     2,935.6    593.0        51.3%    64.3%
East    6,137.4     9,585.2    591.7        64.0%    68.2%
======  ==========  =========  ===========  =======  =====================

Run place-5 gave the following figures.

======  ==========  =========  ===========  =======  =====================
Side    Cells um2   Rows um2   Channel um2  Density  Density outside channel
======  ==========  =========  ===========  =======  =====================
West    1,672.3     3,172.8    593.0        52.7%    64.8%
East    5,402.7     8,495.4    591.7        63.6%    68.4%
======  ==========  =========  ===========  =======  =====================

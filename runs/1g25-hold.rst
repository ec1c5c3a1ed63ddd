Run 1g25-hold: shift hold buffers of the grade
==============================================

1. Setup
--------

The grade's released layout (build/frp_1g25, core_clk 800 ps) holds 740 hold
buffers on shift-only paths, against 220 in release 1.0 (build/frp, 888.9 ps).
No stage was run again. Each hold buffer was given to the stage that added it
by its presence in frp_cts.odb, frp_routed.odb and frp_eco.odb of each build,
and the ECO's buffers were split between the functional and the shift run by
their numbers. The classes come from scripts/hold_buffers.tcl on frp_eco.odb
with the ECO's extraction, at FF.

The scan links were timed on copies of each build's frp_cts.odb with every
hold buffer removed, which stands for the clock tree stage before its hold
repair. Those sessions used the functional constraints at FF (FRP_CORE_PERIOD
set to 800 for the grade), placement parasitics and scan_en freed, as hold
repair sees the paths. The clock path of each link was traced up the tree to
the first cell common to launch and capture, and the clock skew was taken
after the common path credit.

2. Result
---------

The hold buffer reports give these shift-only rows:

::

    build/frp/reports/hold_buffers.rpt       shift only   209 chains   220 buffers
    build/frp_1g25/reports/hold_buffers.rpt  shift only   712 chains   740 buffers

The following table gives the shift-only buffers by the stage that added
them.

===========================  ===========  ===========
Stage, shift-only buffers    Release 1.0  1g25
===========================  ===========  ===========
Clock tree                   30           110
Route                        183          392
ECO, functional run          0            219
ECO, shift run               5            17
Port buffers resized         2            2
Total                        220          740
===========================  ===========  ===========

The scan clock reaches the lanes alike in both builds (cts.log: 5 buffers,
lane 298.2 ps against core 313.5 ps in release 1.0, and 6 buffers, lane 306.0
ps against core 319.3 ps in the grade). The ECO's shift run found 22 ends in
each build, all at reset and pointer synchronizers. The core_clk
tree of the grade has the smaller spread before repair:

::

    build/frp/cts/clock_tree_before_repair.rpt       core_clk  ff  13788  185.5  140.2  172.6  32.3
    build/frp_1g25/cts/clock_tree_before_repair.rpt  core_clk  ff  13796  195.3  160.5  181.7  21.2

3. Cause
--------

The clock tree stage chains each domain leaf by leaf, with the leaves in a
serpentine by location. Links inside one leaf never needed a buffer. No such
link was under 10 ps of hold slack at FF in either build. The links between
leaves carry the skew of the two branches below their common cell, and the
serpentine often joins leaves that part five or six levels up. The grade's
core_clk tree has 1,137 leaves against 723 in release 1.0, so it has more
such links, and more of them part high in the tree.

The following table gives the links between leaves, measured on the copies
of frp_cts.odb with the hold buffers removed.

=========================================  ===========  ===========
Links between leaves, FF                   Release 1.0  1g25
=========================================  ===========  ===========
Clock leaves of the scan flops             723          1,137
Links between leaves                       716          1,126
Parted five or six levels up               148          766
Clock skew, median                         10.8 ps      14.3 ps
Link length, median                        23.2 um      12.8 um
Hold slack, median                         19.9 ps      11.6 ps
Links under 10 ps                          48           447
=========================================  ===========  ===========

Links that part at the leaf's parent had no end under 10 ps in either build,
with a median skew of 3.6 and 3.5 ps. The clock tree stage and the route repair
buffer the links under their margin, which gives most of the gap.

The ECO's functional run adds the rest. In release 1.0 no end was under 2 ps
and the run kept the database. In the grade one macro pin started hold repair
(build/frp_1g25/eco/eco_func.rpt), and with scan_en freed the repair also
padded the scan links that met the margin narrowly. It added 410 buffers and
left the worst hold slack at 9.4 ps.

::

    ends under 0 ps of setup or 2 ps of hold slack before the ECO: 1
      ff  min        1.8  u_reassembly_buffer.gen_bank[1].u_low.u_macro/wdata_in[40]
    cells added, resized or moved: 413, nets routed again: 770

4. Fix
------

The leaves are to be chained in the order of the clock tree, not of the die.
In the restitch of flow/scan.tcl, the leaves are collected under their
parents (through buffers, inverters and clock gates up to the clock mux), and
the tree is walked depth first with the children of each cell in a
serpentine. Consecutive leaves then share their parent wherever the parent
has more than one leaf. The same change serves the low-power revision, whose
clock gates become cells of the walk.

The change was tried on copies of both builds' frp_cts.odb, with the hold
buffers removed, the chains restitched and hold repaired at 2 ps at FF on
placement parasitics. The following table gives the results, in which the
link length is the sum of the Manhattan distances from each scan input to its
driver.

==============================  =========  =========  =========  =========
Copy of frp_cts.odb             1.0, die   1.0, tree  1g25, die  1g25, tree
==============================  =========  =========  =========  =========
Scan inputs under 10 ps, FF     52         5          427        10
Scan inputs under 0 ps, FF      4          2          18         5
Buffers from hold repair        246        234        335        197
Of them shift only              33         2          178        2
Link length                     56,523 um  67,420 um  48,029 um  65,922 um
==============================  =========  =========  =========  =========

The tree order takes nearly every shift-only buffer off the clock tree stage
and leaves far fewer scan links near the margin for the route repair and the
ECO. The cost is 11 to 18 mm more scan link wire.

5. Not checked
--------------

Why the tree builder made 1,137 leaves for the grade against 723, with the
same cluster size, slew aim and skew limit, was not found. No layout was
built with the change, so the routed and extracted buffer counts, the scan
link wire after routing, congestion and shift setup are unknown. The tests
repaired a database after its setup repair, not the stage's own sequence.
The grade's released layout keeps its chains and its 1,286 hold buffers.
The change is a setting of the low-power revision (FRP_CHAIN_ORDER), whose
run lp-3 measures its routed effect.

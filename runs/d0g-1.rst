Run d0g-1: the grade to GDS with D0's settings
===============================================

1. Setup
--------

Run d0g-start's database was taken through routing, the ECO and the
finish stage unchanged (``make d0-1g25-gds``, commit a30e469), and the
sign-off command ran on the result in full::

    signoff run signoff/frp_d0_1g25.toml --out build/signoff/frp-d0-1g25 -j 8

The final DEF's SHA-256 begins de28f97b, the GDS's a3e91aab.

2. Result
---------

The command passed 29 checks and failed one, record, because
runs/signoff.csv held no row for the configuration yet. Every target of
the grade was met. The following table gives the main figures against
D0's release run.

==================================  ====================  ====================
Figure                              d0g-1                 D0 (release 1.7)
==================================  ====================  ====================
Setup, func, SS / TT / FF           +41.3 / +143.0 /      +91.0 / +195.6 /
                                    +198.1 ps             +202.5 ps
Hold, func, SS / TT / FF            +20.7 / +14.8 /       +18.7 / +16.6 /
                                    +7.6 ps               +8.5 ps
Setup, shift, SS                    +5629.2 ps            +5619.2 ps
Hold, shift, SS / TT / FF           +15.8 / +8.7 / +1.6   +5.1 / +10.4 / +7.7
Power on the workload               46.683 mW             45.497 mW
Hold buffers (macro pins,           1,161 (584, 281, 71)  659 (273, 159, 30)
register to register, shift only)
Tree buffers, tree stage            1,034                 843
==================================  ====================  ====================

The worst setup end is again trace_ready into the output queue
(trace_data[76], +41.3 ps at SS). The routed database held +39.2 ps at SS
on the flow's extraction, and the ECO mended one hold end at FF in the
functional mode and 33 in shift.

3. Thinnest hold end
--------------------

The smallest slack of the run is +1.6 ps at FF in the shift mode, from
rx_rst_n into lane 0's reset synchronizer::

    0.1623   clock arrival at the budget's reference register
    0.1823   data arrival at gen_lane[0].u_lane_rx.u_lane_reset_sync.stage1_q/D
    0.1807   data required time
    0.0016   slack (MET)

The tester's input budget in the shift mode is counted from the register
nearest the mean clock arrival of scan_clk, here a deskew queue register
whose clock arrives at 162.5 ps. The ECO's list of ends under 2 ps did not
hold this end. Run d0g-2 looks for the cause.

4. Hold buffers
---------------

The grade needs 502 more hold buffers than D0, for nearly the same
netlist. Sessions at FF with the hold buffers taken out give the causes:

* Macro pins (+311). The register tree is 21.8 ps shorter than D0's on
  average (145.3 against 167.1 ps at FF), while the macro branch lost
  13.3 ps (146.1 against 159.4 ps). The macros' clock now arrives 3.6 ps
  after the registers that drive their inputs, where in D0 it arrived
  6.9 ps before. The data paths are the same cells with the same delay
  (92.7 against 92.2 ps), so 101 macro inputs fail hold without buffers
  against 19 in D0, and the worst by 21.5 ps against 2.4 ps.
* Register to register (+122) and shift (+41). The grade's tree drives
  5,273 registers from BUFx4 leaves (D0: 1,101), whose registers arrive
  4.8 ps after those on BUFx16f leaves. The ends under 8 ps at the tree
  stage have the same cells and data delay as D0's, and their skew rises
  from -3.3 to +9.3 ps. None fails outright without buffers; the hold
  repair pads them to its margin.
* Ports (+40). The timestamp capture registers arrive 5.0 ps after the
  mean register arrival, from which the port budgets count, where in D0
  they arrived 4.4 ps before it.

Faster cells are not a cause: every end under 2 ps without hold buffers
has only RVT cells on its worst path in both builds, and the Vt mix
outside the trees is 36.4% LVT and 1.9% SLVT against D0's 37.1% and 2.2%.
The hold buffers draw 0.507 mW (D0: 0.264 mW), 1.09% of the total, with
4.5 mW left below the limit, so they are kept.

5. Not checked
--------------

The figures without hold buffers come from wires estimated at placement,
in one-corner sessions. A macro clock earlier by about 10 ps would spare
most of the macro pin buffers, and was not tried, because the power limit
leaves room for them.

Run d0-1: D0, the low-power revision of C0
==========================================

1. Setup
--------

``make d0-gds`` builds D0 in build/frp_d0 from C0's patched sources with
eco/d0_rtl.patch and eco/d0_tb.patch, with C0's settings, C0's pin table
(flow/c0_pins.txt) and a clock tree slew aim of 80 ps with a skew bound of
40 ps (flow/frp_d0.mk). The RTL patch sets IDENT's base part to 8'h17,
writes the enables of the VC drop counts and of the protocol error and
link abort counters, and clocks each deskew queue entry through an RTL
gate of its own. ``signoff run signoff/frp_d0.toml`` judged the final DEF
(SHA-256 554e555fd5db...) and GDS (ac6bb6c9cf93...).

2. Layouts before this one
--------------------------

The plan (design review, section "Low-Power Revision D0") was judged on
the layouts in the following table, each from D0's patch of the time, with
the sign-off command's power check alone. Insertion is core_clk's at SS on
the flow's own extraction.

============================ ============== ========= ======== ==========================================
Netlist                      Tree           Insertion mW       Outcome
============================ ============== ========= ======== ==========================================
Counters, timestamp,         aim 80 ps,     292.5 ps  45.204   The netlist's four-state check locks
summary and configuration    bound 15 ps                       (finding D1), so those stages load
stages gated, 24 entry gates                                   every cycle again
The same                     aim 80 ps,     320.4 ps  45.272   No better than without the span bound
                             span 35 µm
Counters gated, 72 entry     aim 80 ps,     336.6 ps  46.643   Over the goal: a tree of 12 levels,
gates of 11 registers        bound 15 ps                       4.851 mW in the clock network (D3)
Counters gated, 24 entry     aim 80 ps,     316.1 ps  45.898   The sign-off rtl check reads the six
gates in the queue's array   bound 15 ps                       entries on six clocks as one memory
Counters gated, 24 entry     aim 80 ps,     389.7 ps  --       Insertion over 350 ps
gates, entries apart         bound 15 ps
The same                     aim 90 ps,     340.5 ps  45.605   10 ps below the insertion limit
                             bound 15 ps
The same (this run)          aim 80 ps,     327.6 ps  45.497   Taken
                             bound 40 ps
============================ ============== ========= ======== ==========================================

The lane FIFO gate trial (``make d0-lane-trial``) put the rx trees at 162
to 186 ps of latency by the tree builder's own report, against the limit
of 120 ps, and stopped in the tree stage's lane step, which expects a
buffer below each lane's clock mux.

3. Results
----------

``signoff run signoff/frp_d0.toml --record`` ended in SIGNOFF PASS with
29 checks passed, and D0's own checks passed 18 of 18. The following table
gives the figures against C0's release 1.6. Clock figures are the own
clock report's on the sign-off extraction, lane offsets the own lane
offset check's.

=====================================  ===================  ===================
Figure                                 C0 (release 1.6)     D0 (d0-1)
=====================================  ===================  ===================
Power on the workload, sign-off        47.957 mW            45.497 mW
Power outside the macros               16.820 mW            14.360 mW
Clock network                          4.728 mW             3.806 mW
Setup, func, SS / TT / FF              +77.8 / +196.6 /     +91.0 / +195.6 /
                                       +203.4 ps            +202.5 ps
Hold, func, SS / TT / FF               +26.7 / +14.1 /      +18.7 / +16.6 /
                                       +7.9 ps              +8.5 ps
Shift, setup at SS, worst hold         +5581.9, +7.9 ps     +5619.2, +5.1 ps
core_clk skew, insertion, SS           33.4, 306.4 ps       40.5, 325.3 ps
core_clk skew, insertion, FF           24.8, 180.6 ps       26.2, 193.6 ps
rx insertion, spread, SS               107.2, 4.0 ps        105.4, 3.9 ps
Lane offset, SS                        -24.6 to +26.8 ps    -23.4 to +27.9 ps
Lane offset, FF                        -16.1 to +6.4 ps     -16.1 to +6.9 ps
Static IR drop                         1.57%                1.56%
SLVT share                             1.40%                1.85%
Utilization, floorplan / routed        64.44% / 78.5%       64.24% / 77.2%
Tree buffers, final layout (core_clk)  1,843 (1,783)        843 (800)
Hold buffers (shift only, macro pins,  886 (40, 477, 172)   659 (30, 273, 159)
register to register)
Inferred gates, registers              338, 3,239           408, 3,815
RTL gates                              140                  164
Router violations                      0                    0
=====================================  ===================  ===================

The tree buffers are those of the five clock trees in the final layout,
with core_clk's in brackets. The tree builder's report at the tree stage
gives the same totals, and routing repair adds or removes none.

The gate enables meet setup at SS by 138.8 ps (inferred) and 143.3 ps
(RTL, the queue entry gates among them) and hold at FF by 60.4 and
72.3 ps. Every inferred gate holds 15 registers or fewer and each queue
entry gate 33. The four-state reset check passes on the layout netlist,
with no unknown cycle of trace_valid or the triggers, and scan shift and
capture pass through all 20 chains. D0's LEF equals C0's, its pins equal
C0's pin table, and its netlist is proved equal to C0's RTL.

4. Not checked
--------------

The power saving rests on the testbench's workload, in which a queue
entry loads in 14% of the cycles and the counters almost never. The
timestamp, summary and configuration stages and the lane FIFO words stay
free-running (design review, D1 and D7). The core_clk tree's insertion
moved between 298 and 392 ps at SS with small changes of the netlist at
the skew bound of 15 ps; at 40 ps it stands at 325.3 ps, 24.7 ps below the
limit. The dynamic drop where many gate enables rise together is not
judged. The sign-off DRC drew 143 of the 160 windows over 15 draws with no
judged marker (runs/d0-drc-windows.txt); the 17 never drawn lie 71% to 89%
over the macro column.

Run route-3: column off the M5 tracks, scan clock to the lanes
==============================================================

1. Setup
--------

The netlist was that of runs route-1 and route-2. The floorplan copy drew the
pins one track wide and placed the whole macro column three sites west of
its grid, in place of the 0.024 um shift of the low macros in run route-2.
The clock tree stage added the scan clock chain to the lanes and repaired
design rules with a 10% margin ahead of timing repair, as run route-2 set
out.

2. Result
---------

The floorplan check passed all 65 items on the placed design, where the
0.024 um shift of run route-2 had failed the site grid of the four low
macros. Detailed routing closed with no violation.

::

    scan clock to the lanes: 4 buffers, lane 280.0 ps, core 284.6 ps from scan_clk at SS
    failing ends before the ECO: 0
    no setup, hold, slew or capacitance violation at SS or FF: the routed database is kept unchanged

The following table compares the run with run route-2 (extracted parasitics,
after the ECO stage).

============================  ==============  ==============
Figure                        route-2         route-3
============================  ==============  ==============
Setup slack core_clk at SS    70.2 ps         119.9 ps
Setup slack rx at SS          207.8 ps        208.4 ps
Hold slack at FF              4.4 ps          0.7 ps
core_clk insertion at SS      311.4 ps        308.4 ps
Router violations             0               0
Wire length (global route)    584,503 um      580,608 um
Design area                   13,048 um2      12,913 um2
============================  ==============  ==============

3. Sign-off
-----------

``signoff run --only slack,clocks,electrical`` passed setup in both modes
and hold in shift for the lane crossings, which had failed in run route-2.
It failed these items.

::

    fail slew/func/SS: 35 pins over; worst u_vc_tracker.drop_pending[18]$_SDFF_PP0_/SE 0.339 ns (at most 0.32)
    fail hold/func/FF: -2.3e-05 ns (at least 0), scan_in[8] to
         gen_filter[0].u_filter.gen_message_word[0].mask_value[20]$_SDFF_PP0_/SI; 1 of 35906 endpoints miss
    fail hold/shift/SS: -0.042166 ns (at least 0), core_rst_n to u_core_reset_sync.stage1_q$_DFF_P_/D;
         2 of 35944 endpoints miss
    fail hold/shift/FF: -0.030086 ns (at least 0), ... 19 of 35944 endpoints miss

The scan enable tree was not buffered again after the tree and the hold
repair, because the repairs ran with scan_en held by case analysis. The
worst hold slack at FF was 0.7 ps in the flow's own extraction, so the ECO
stage saw nothing to repair. The shift misses are taken up in run route-4.

4. Fix
------

Design rules are repaired with scan_en freed, in the clock tree and routing
stages and in the ECO stage, and the ECO stage counts hold ends under 2 ps
as failing. The clocks check was stopped before it ended, because the
netlist had changed.

Run route-4: six filters through make gds
=========================================

1. Setup
--------

The netlist changed to that of run place-5 (six filters, SHA-256 begins
95b68c4ed75b) while run route-3 was under way. ``make gds`` built it from the
synthesized netlist to the GDS with the scripts of run route-3 and the
floorplan copy that holds the changes of run route-1.

2. Result
---------

Every stage ran unchanged on the new netlist. Detailed routing closed with
no violation, and the ECO stage repaired the one hold end that missed at FF
on extracted parasitics (by 1.0 ps). A second ``make gds`` found every stamp
unchanged and redid nothing.

``signoff run --only slack,clocks,electrical`` passed the clocks and
electrical checks and every functional timing item, and failed hold in shift
alone.

::

    PASS  electrical   13 of 13 items passed, 433 s
    PASS  clocks       22 of 22 items passed, 990 s
    figures: period_ns=0.8889 setup_slack_ns=0.11217 hold_slack_ns=-0.043105
    FAIL  slack        33 of 36 items passed, 435 s
          fail hold/shift/SS: -0.043105 ns (at least 0), core_rst_n to u_core_reset_sync.stage1_q$_DFF_P_/D;
               2 of 30796 endpoints miss, by 0.05657 ns in all
          fail hold/shift/FF: -0.035281 ns (at least 0), core_rst_n to u_core_reset_sync.stage1_q$_DFF_P_/D;
               18 of 30796 endpoints miss, by 0.1992 ns in all

3. Cause
--------

In shift every input is timed from 0 ps against the mean scan_clk arrival,
and the flow's sessions read only the functional constraints, where the
resets and the lane crossings carry no hold check. The two reset inputs
reach their synchronizers' first stages through a port buffer alone, and
the Gray write pointers reach theirs through one inverter, so these 18 ends
miss hold by up to 43 ps.

4. Fix
------

The ECO stage runs a second round with the shift constraints on the
database of the first round, and repairs what it finds there. Hold ends
under 2 ps count as failing in both rounds, since the sign-off extraction
reads a little less hold slack than the flow's own. Run route-5 is the
result.

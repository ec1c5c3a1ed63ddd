Release 1.0: hand-off views and the release bars
================================================

1. Setup
--------

Release 1.0 is commit fd8672f. A fresh clone of it, with build/ linked to
an empty folder, ran ``make signoff SIGNOFF_FLAGS=--record`` (741 s): the
rebuild from synthesis to the GDS, the full sign-off run, and the own
checks, which now build the hand-off views and check them. ``signoff run
signoff/frp.toml --release`` then ran in the same clone with its own
output folder (577 s). Against run signoff-2 the commit adds the views,
their checks and the contended trigger latency phase of the testbench.
The final DEF is byte-identical to that of run signoff-2.

2. Verdicts
-----------

The full run of ``make signoff`` ended as follows.

::

    SIGNOFF PASS frp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    own-checks: 18 passed, 0 failed

The release run, which compares the figures with the file just written,
ended as follows.

::

    PASS  lock         2 of 2 items passed
    PASS  record       25 of 25 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS frp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed in both runs, with the notes of run signoff-2.

3. Views and their check
------------------------

``make views`` wrote the GDS, the LEF abstract, Liberty views of the modes
func and shift at SS, TT and FF, the netlist with and without physical
cells, the SPEF, the SDC of each mode and the lane offset report. The check
of the views gave the following lines.

::

    check_views: 19 items checked, 0 failed
    check_liberty ss: 264 of 264 arcs compared, 0 outside, worst difference 0.01 ps: PASS
    check_liberty tt: 264 of 264 arcs compared, 0 outside, worst difference 0.00 ps: PASS
    check_liberty ff: 264 of 264 arcs compared, 0 outside, worst difference 0.01 ps: PASS
    check-views-selftest: the moved pin was caught
    check-views-selftest: the changed arc was caught

The selftests moved the LEF pin trigger[0] by one M4 track, which failed
the pin place item alone, and raised one hold arc of rx_data1[5] in a copy
of the SS view by 10 ps, which failed that arc alone (view 25.77 ps, flat
17.90 ps).

The lane offset report of the views gave the following lane rows.

::

    ss     rx_clk0    33         -22.9          25.2        1.9         107.0  pass
    ss     rx_clk1    33         -25.3          23.9        3.3         108.7  pass
    ss     rx_clk2    33         -23.4          24.9        2.6         106.9  pass
    ss     rx_clk3    33         -24.2          26.1        2.0         106.9  pass
    ff     rx_clk0    33         -14.7           6.0        1.2          62.6  pass
    ff     rx_clk1    33         -16.0           5.1        2.2          63.9  pass
    ff     rx_clk2    33         -15.5           5.9        2.4          62.9  pass
    ff     rx_clk3    33         -15.7           6.1        1.9          62.7  pass

4. Figures against run signoff-2
--------------------------------

The following table compares the main figures. Only the new bench figure
differs.

======================================  ==============  ==============
Figure                                  signoff-2       release-1.0
======================================  ==============  ==============
Setup slack, worst (SS)                 +101.8 ps       +101.8 ps
Hold slack, worst (FF)                  +9.4 ps         +9.4 ps
Placed logic cells                      52,754          52,754
Power on the workload                   51.19 mW        51.19 mW
Static IR drop                          1.75%           1.75%
Trigger latency, bound                  13.99 cycles    13.99 cycles
Trigger latency, behind 94 reads        not run         103.21 cycles
Line and branch coverage                100%, 100%      100%, 100%
Mutants, all and control                96.7%, 100%     96.7%, 100%
======================================  ==============  ==============

5. Open
-------

* The core port and scan port arcs of the Liberty views are checked for
  presence, not compared with flat timing.
* One SPEF serves every corner, because the kit has one set of RC rules.
* The five abort_pending compare points of the rtl check rest on random
  cycles, one mutant survives, and 24 DRC windows were never drawn, as
  run signoff-2 records.
* The contended trigger latency was measured with the lanes at the core
  period only.

6. Hashes
---------

The final DEF of release 1.0, as ``make gds`` builds it, has the SHA-256
96f4c7c29d8b5dcfa1a9b30ff74ba9c7bda2f347aacb4277de55923a67d2e13e, in run
signoff-2, in this release, in release 1.1's clean rebuild and in each
rebuild made while release 1.2 was built. The GDS of this
release carried the date of its writing and so had no repeatable hash.
From commit 5060807 on the GDS is written without timestamps, and release
1.0's GDS rebuilt so has the SHA-256
0cd1d2343ed55795e1f7d2b92ce6af54ffc48096f7d5582bc140237eff37e7a5, which
release 1.2's clean rebuild gave again (runs/release-1.2.rst).


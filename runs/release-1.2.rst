Release 1.2: the 1.25 GHz grade under the release bars
======================================================

1. Setup
--------

Release 1.2 is commit 0746466. A fresh clone of it, with build/ linked to
an empty folder and an empty HOME, ran ``make signoff SIGNOFF_FLAGS=--record``
(44 min 25 s): the rebuild of release 1.0 from synthesis to the GDS, ECO 1
on its routed database to the ECO's GDS and the resynthesis of the patched
copy, the grade from synthesis at 0.8 ns to its GDS, the full sign-off run
on the three configurations, and the own checks on the three layouts, the
hand-off views and their check among them. ``signoff run
signoff/frp_1g25.toml --release --out build/signoff/frp-1g25.release`` then
ran in the same clone. The make run printed no overriding or ignored
recipe.

2. Verdicts
-----------

The full run of ``make signoff`` ended as follows.

::

    SIGNOFF PASS frp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS frp-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS frp-1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own-checks: 18 passed, 0 failed
    own-checks: 18 passed, 0 failed
    own-checks: 18 passed, 0 failed

The record check wrote the figures of frp and frp-eco1 unchanged and 24
figures of frp-1g25 to runs/signoff.csv. The release run, which compares
the figures of frp-1g25 with that file, ended as follows.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       3 of 3 items passed, 120 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS frp-1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults

It took 9 min 42 s. runs/release-1.2-signoff.txt holds the check lines of
both frp-1g25 runs.

3. Hashes
---------

Each build's final DEF and GDS, rebuilt in the clone, had the SHA-256
given in the following table. The GDS is written without timestamps from
commit 5060807 on, so it repeats like the DEF.

==============  ====  ================================================================
Build           File  SHA-256
==============  ====  ================================================================
release 1.0     DEF   96f4c7c29d8b5dcfa1a9b30ff74ba9c7bda2f347aacb4277de55923a67d2e13e
release 1.0     GDS   0cd1d2343ed55795e1f7d2b92ce6af54ffc48096f7d5582bc140237eff37e7a5
release 1.1     DEF   90b19f1749bef23abefcb539bf07192d6e640a58eb19b36b2da189e5f9d8a21c
release 1.1     GDS   75a9e75902281c97aecb7b69ce5cae136879e9404ed1177c1d5453ee6a0afd48
release 1.2     DEF   167cbc07ca199b8b5b4803dae6039a525d83f6ec51f1301e2c5be31679e92ef8
release 1.2     GDS   17df120dcac61cdcdf86e7a5830ecc8a2eae846cd746b8e7fb43e392c97e32e3
==============  ====  ================================================================

Release 1.0's and 1.1's DEFs equal those of their releases, and release
1.2's DEF and GDS equal those of run 1g25-3 in the working tree.

4. The grade against release 1.1
--------------------------------

The grade's figures equal run 1g25-3's, which gives the closure rounds.
The following table compares the grade with release 1.1, each at its own
period.

=====================================  ==================  ==================
Figure                                 Release 1.1         Release 1.2
=====================================  ==================  ==================
core_clk period                        888.9 ps            800 ps
Setup SS / TT / FF                     +101.3 / +196.9 /   +51.6 / +152.9 /
                                       +203.4 ps           +200.7 ps
Hold SS / TT / FF                      +22.1 / +14.9 /     +26.1 / +17.0 /
                                       +9.7 ps             +9.7 ps
Shift setup SS, hold FF                +5599 / +9.7 ps     +5638 / +9.7 ps
core_clk skew, insertion SS (own)      29.1, 308.2 ps      21.9, 317.5 ps
rx insertion SS, worst (own)           108.7 ps            107.5 ps
Lane offset SS                         -25.3 to +26.1 ps   -24.5 to +27.2 ps
Lane offset FF                         -16.0 to +6.1 ps    -15.9 to +6.8 ps
core_clk port registers from mean      6.4 ps              9.3 ps
SLVT share (own)                       1.73%               1.90%
Utilization at floorplan (own)         56.04%              56.14%
Placed cells                           52,778              54,398
Power on the workload                  51.21 mW            53.35 mW
Static IR drop, VDD                    1.75% (12.22 mV)    1.83% (12.81 mV)
Hold buffers (own)                     739                 1,286
Trigger latency, shortest pulse        13.99, 2 cycles     14, 2 cycles
=====================================  ==================  ==================

The grade's LEF view is byte-identical to release 1.1's (SHA-256
dd15f3b3...), so the top sees the same size and pins. The frozen check
found 0 changes of pins, pin order and outline against release 1.1's final
DEF. Every arc of the grade's six Liberty views lay within 0.78 ps of flat
timing.

5. Not checked
--------------

The DRC deck drew 38 of the grade's 187 windows in the release runs, and
127 over seven draws of the same layout (runs/1g25-drc-windows.txt), with
no judged marker. Of the 60 windows never drawn, 38 lie in columns 2 to 4,
over and beside the macro column. Macro timing and power rest on the typical-only
view and are estimates. No run models the cross-trigger matrix, whose
clock must come from the grade's core_clk (design review G1).

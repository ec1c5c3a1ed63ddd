Release 1.3: the low-power revision under the release bars
==========================================================

1. Setup
--------

Release 1.3 is commit 8bf133d. A fresh clone of it, with build/ linked to
an empty folder and an empty HOME, ran ``make signoff SIGNOFF_FLAGS=--record``
(1 h 2 min 16 s): the rebuild of release 1.0 from synthesis to the GDS,
ECO 1 on its routed database to the ECO's GDS and the resynthesis of the
patched copy, the grade from synthesis at 0.8 ns to its GDS, the revision
from synthesis with its clock gates to its GDS, the full sign-off run on
the four configurations, the own checks on the four layouts, the hand-off
views and their check among them, and the comparison of the revision's
LEF with release 1.1's. ``signoff run signoff/frp_lp.toml --release --out
build/signoff/frp-lp.release`` then ran in the same clone. The make run
printed no overriding or ignored recipe.

2. Verdicts
-----------

The full run of ``make signoff`` ended as follows.

::

    SIGNOFF PASS frp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS frp-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS frp-1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS frp-lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own-checks: 18 passed, 0 failed
    own-checks: 18 passed, 0 failed
    own-checks: 18 passed, 0 failed
    own-checks: 18 passed, 0 failed
    lp-lef-check: the revision's LEF equals release 1.1's, and a moved pin is told apart

The record check wrote the figures of frp, frp-eco1 and frp-1g25
unchanged and 24 figures of frp-lp to runs/signoff.csv. The release run,
which compares the figures of frp-lp with that file, ended as follows.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       3 of 3 items passed, 160 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS frp-lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

It took 10 min 3 s. runs/release-1.3-signoff.txt holds the check lines of
both frp-lp runs.

3. Hashes
---------

Each build's final DEF and GDS, rebuilt in the clone, had the SHA-256
given in the following table.

==============  ====  ================================================================
Build           File  SHA-256
==============  ====  ================================================================
release 1.0     DEF   96f4c7c29d8b5dcfa1a9b30ff74ba9c7bda2f347aacb4277de55923a67d2e13e
release 1.0     GDS   0cd1d2343ed55795e1f7d2b92ce6af54ffc48096f7d5582bc140237eff37e7a5
release 1.1     DEF   90b19f1749bef23abefcb539bf07192d6e640a58eb19b36b2da189e5f9d8a21c
release 1.1     GDS   75a9e75902281c97aecb7b69ce5cae136879e9404ed1177c1d5453ee6a0afd48
release 1.2     DEF   167cbc07ca199b8b5b4803dae6039a525d83f6ec51f1301e2c5be31679e92ef8
release 1.2     GDS   17df120dcac61cdcdf86e7a5830ecc8a2eae846cd746b8e7fb43e392c97e32e3
release 1.3     DEF   d0574cabadb599d35ba09329de783393e9fce91c06e33b603d41f8359dcbfad5
release 1.3     GDS   60beb7c636dcb1800b6025cc9c4476fc3525f90e927ccd47d15ec359820e3bc0
==============  ====  ================================================================

Releases 1.0 to 1.2 keep the DEFs and GDS of their releases, and release
1.3's DEF and GDS equal those of run lp-5 in the working tree.

4. The revision against release 1.1
-----------------------------------

The revision's figures equal run lp-5's, which gives the power by unit and
kind, and runs lp-start to lp-4 the levers. The following table compares
the revision with release 1.1.

=====================================  ==================  ==================
Figure                                 Release 1.1         Release 1.3
=====================================  ==================  ==================
Power on the workload                  51.21 mW            47.88 mW
Power outside the macros               20.07 mW            16.74 mW (-16.6%)
Clock network, sequential (sign-off)   4.68, 11.90 mW      4.66, 8.55 mW
Static IR drop, VDD                    1.75% (12.22 mV)    1.69% (11.83 mV)
Setup SS / TT / FF                     +101.3 / +196.9 /   +76.3 / +195.8 /
                                       +203.4 ps           +202.9 ps
Hold SS / TT / FF                      +22.1 / +14.9 /     +27.0 / +16.2 /
                                       +9.7 ps             +8.6 ps
Shift setup SS, hold FF                +5599 / +9.7 ps     +5623 / +8.6 ps
core_clk skew, insertion SS (own)      29.1, 308.2 ps      25.5, 297.2 ps
rx insertion SS, worst (own)           108.7 ps            109.1 ps
Lane offset SS                         -25.3 to +26.1 ps   -26.5 to +27.9 ps
Lane offset FF                         -16.0 to +6.1 ps    -17.5 to +6.9 ps
core_clk port registers from mean      6.4 ps              8.5 ps
SLVT share (own)                       1.73%               1.64%
Utilization at floorplan (own)         56.04%              55.13%
Placed cells                           52,778              50,866
Registers, behind inferred gates       15,016, none        15,016, 3,271
Clock gates                            140                 140 and 341
Hold buffers, shift only (own)         739, 220            678, 42
Trigger latency, shortest pulse        13.99, 2 cycles     13.99, 2 cycles
=====================================  ==================  ==================

The revision's LEF view is byte-identical to release 1.1's (SHA-256
dd15f3b3...). The frozen check found 0 changes of pins, pin order and
outline against release 1.1's final DEF. Every arc of the revision's six
Liberty views lay within 0.71 ps of flat timing.

5. Not checked
--------------

The DRC deck drew 38 of the revision's 187 windows in the release runs,
and 112 over five draws of the same layout (runs/lp-drc-windows.txt), with
no judged marker. Of the 75 windows never drawn, 39 lie in columns 2 to 4,
over and beside the macro column. Macro timing and power rest on the
typical-only view and are estimates. The power saving is that of the
testbench's workload, and no run judges the dynamic drop.

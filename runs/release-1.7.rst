Release 1.7: D0 under the release bars
======================================

1. Setup
--------

Release 1.7 is D0's layout of run d0-1, built by commit 2eb1616, whose
figures commit 7871269 records. A fresh clone of 7871269 beside the
working tree, with build/ linked to an empty folder, ran ``make signoff``
(2 h 14 min 8 s, exit 0, while CI and DRC draws shared the machine): the eight builds from an empty build folder, two layouts at a
time (release 1.0 from synthesis to the GDS, ECO 1 on its routed database,
the grade, the revision, base B0, C0 and D0 from synthesis to their GDS,
and B1 from B0's final DEF by the metal-only stage), then the full
sign-off run on the eight configurations, two at a time, then the own
checks on the eight layouts (each build's clock report on its own sign-off
extraction) with the hand-off views and their check, the LEF comparisons,
the spare reports, B1's bench on B0's RTL, the metal-only stage's and the
layer comparison's selftests, C0's and D0's pin checks, spare report
selftests and register groups, D0's LEF check against C0's, its proof
against C0's RTL and its package check. ``signoff run
signoff/frp_d0.toml --release --out build/signoff/frp-d0.release`` ran in
the working tree at commit 7871269, on the same DEF and GDS, while the
rebuild went on. The DRC draws of runs/d0-drc-windows.txt ran in the
working tree on the same DEF and GDS.

2. Verdicts
-----------

The sign-off runs of ``make signoff`` ended as follows.

::

    SIGNOFF PASS frp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS frp-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS frp-1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS frp-lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS frp-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS frp-b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS frp-c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS frp-d0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks then ran one build after another and all passed:
own-checks 18 of 18 on seven builds and 22 of 22 on B1, the LEF checks,
spare reports and selftests, B1's bench and metal-only selftests, the
layer comparison's selftest, C0's and D0's pin checks, register groups
with their selftests, D0's LEF check against C0's, its proof against C0's
RTL (EQUIVALENT, exit 0) and its package check.

The release run on frp-d0 ended as follows, in 25 min 40 s on a loaded
machine.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       3 of 3 items passed, 274 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS frp-d0: 30 passed; not applicable: antenna, rebuilt, levels, faults

runs/release-1.7-signoff.txt holds its check lines.

3. Hashes
---------

The rebuild's final DEF and GDS equal those recorded for releases 1.0 to
1.6 and those of run d0-1, as the following table gives (SHA-256, first
16 hex digits, from build/signoff/logs/hashes.txt of the clone).

=========  ==========  ==================  ==================
Release    Build       DEF                 GDS
=========  ==========  ==================  ==================
1.0        frp         96f4c7c29d8b5dcf    0cd1d2343ed55795
1.1        frp_eco1    90b19f1749bef23a    75a9e75902281c97
1.2        frp_1g25    167cbc07ca199b8b    17df120dcac61cdc
1.3        frp_lp      d0574cabadb599d3    60beb7c636dcb180
1.4        frp_b0      0c0c9dae02f08c37    ebb21ccb51cc93d3
1.5        frp_b1      660f7aa21c9b4ed1    195587e980332fed
1.6        frp_c0      717e3945e5cc6bfb    450275610dc58ee9
1.7        frp_d0      554e555fd5db5899    ac6bb6c9cf93907e
=========  ==========  ==================  ==================

4. Time
-------

The rebuild started at 05:47 UTC. The eight layouts, two at a time, were
done at 06:08 (21 min; each one alone took 86 s for ECO 1 to 408 s for D0
while two ran side by side). The eight sign-off runs, two at a time, were
done at 07:24 (76 min), while CI on a clean clone and eight DRC draws
shared the machine at a load of 20 to 30 on 15 cores. The own checks,
which stay one build after another, ran from 07:24 to 08:01, so the whole
rebuild took 2 h 14 min. Release 1.6's serial
run took 2 h 21 min for seven builds. Free memory fell to 4 GB of 47 GB
while a third sign-off run and the DRC draws ran beside the two.

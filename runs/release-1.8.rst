Release 1.8: the 1.25 GHz grade of D0 under the release bars
=============================================================

1. Setup
--------

Release 1.8 is the grade's layout of run d0g-3, built by the settings of
commit 063a433, whose sign-off figures commit 4b4d09f records. A fresh
clone of 4b4d09f beside the working tree, with build/ linked to an empty
folder, ran ``make signoff``: the nine builds from an empty build folder,
two layouts at a time, then the full sign-off run on the nine
configurations, two at a time, then the own checks on the nine layouts,
each build's clock report on its own sign-off extraction, with the
hand-off views and their check, the LEF comparisons, the spare reports,
the pin checks, the register groups, D0's and the grade's proofs against
their parents' RTL and their package checks. ``signoff run
signoff/frp_d0_1g25.toml --release --out build/signoff/frp-d0-1g25.release``
ran in the working tree at commit e86f09f, on the same DEF and GDS, while
the rebuild went on. The DRC draws of runs/d0g-drc-windows.txt ran in the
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
    (frp-b1: killed by the kernel for memory after the design check, 106 s in)
    SIGNOFF PASS frp-c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS frp-d0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS frp-d0-1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults

B1's run was killed at 12:59, while the release run on the grade, two DRC
draws and the insertion table's clock reports ran beside the rebuild's
two sign-off runs, and the kernel's log names it (out of memory, 6.2 GB
resident). ``make signoff`` therefore ended with exit 2, and B1's own
clock report, which reads B1's sign-off extraction, failed with it. Every
other own check passed: own-checks 18 of 18 on eight builds, the LEF
checks, spare reports and selftests, B1's bench and metal-only selftests,
the layer comparison's selftest, the pin checks of C0, D0 and the grade,
the register groups with their selftests, the LEF checks of D0 against
C0's and of the grade against D0's, the proofs of D0's netlist against
C0's RTL and of the grade's against D0's (EQUIVALENT, exit 0) and both
package checks.

B1's sign-off run and its own checks were then run again in the clone,
alone on the machine, with the same make targets::

    make signoff-run-frp-b1
    make b1-own-checks CLOCK_SIGNOFF=build/signoff/frp-b1

Both ended with exit 0, in 16 min 31 s from 14:33 to 14:50::

    SIGNOFF PASS frp-b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own-checks: 22 passed, 0 failed

So every configuration passes and every own check passes on the rebuilt
layouts, in one ``make signoff`` run and the two targets run again.

The release run on frp-d0-1g25 ended as follows, in 26 min 50 s on a
loaded machine.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       3 of 3 items passed, 253 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS frp-d0-1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults

runs/release-1.8-signoff.txt holds its check lines.

3. Hashes
---------

The rebuild's final DEF and GDS equal those recorded for releases 1.0 to
1.7 and those of run d0g-3, as the following table gives (SHA-256, first
16 hex digits, from build/signoff/logs/hashes.txt of the clone).

=========  ============  ==================  ==================
Release    Build         DEF                 GDS
=========  ============  ==================  ==================
1.0        frp           96f4c7c29d8b5dcf    0cd1d2343ed55795
1.1        frp_eco1      90b19f1749bef23a    75a9e75902281c97
1.2        frp_1g25      167cbc07ca199b8b    17df120dcac61cdc
1.3        frp_lp        d0574cabadb599d3    60beb7c636dcb180
1.4        frp_b0        0c0c9dae02f08c37    ebb21ccb51cc93d3
1.5        frp_b1        660f7aa21c9b4ed1    195587e980332fed
1.6        frp_c0        717e3945e5cc6bfb    450275610dc58ee9
1.7        frp_d0        554e555fd5db5899    ac6bb6c9cf93907e
1.8        frp_d0_1g25   152b55af4d5688c1    3740040bc91027d9
=========  ============  ==================  ==================

The ECO's hold rounds and the corner list are settings that every other
build leaves at their old values, and the equal hashes of releases 1.0 to
1.7 show that their layouts did not move.

4. Time
-------

The rebuild started at 12:06 UTC. The nine layouts, two at a time, were
done at 12:19 (13 min). The nine sign-off runs, two at a time, were done
at 13:40 (81 min), while the grade's release run, its DRC draws and CI on
a clean clone shared the machine at a load of 30 to 37 on 15 cores. The
own checks, one build after another, ran from 13:40 to 14:16, so the
rebuild took 2 h 10 min, B1's sign-off run apart. The release rebuild of
release 1.7 took 2 h 14 min for eight builds. A third sign-off run beside
the rebuild's two is more than the machine's 47 GB hold when DRC draws
and timing sessions run too.

Release 1.1: ECO 1 under the release bars
=========================================

1. Setup
--------

Release 1.1 is commit c50e08f. A fresh clone of it, with build/ linked to
an empty folder, ran ``make signoff SIGNOFF_FLAGS=--record`` (28 min 42 s):
the rebuild of release 1.0 from synthesis to the GDS, ECO 1 on its routed
database to the ECO's GDS, the resynthesis of the patched copy, the full
sign-off run on both configurations, and the own checks on both layouts,
the hand-off views and their check among them. ``signoff run
signoff/frp_eco1.toml --release --out build/signoff/frp-eco1.release``
then ran in the same clone. The release 1.0 final DEF was byte-identical to that of run
signoff-2, and the ECO's final DEF to that of the working tree's build.

2. Verdicts
-----------

The full run of ``make signoff`` ended as follows.

::

    SIGNOFF PASS frp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS frp-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own-checks: 18 passed, 0 failed
    own-checks: 18 passed, 0 failed

The record check wrote 23 figures of frp, equal to those of release 1.0,
and 24 of frp-eco1 to runs/signoff.csv. The release run, which compares the
figures of frp-eco1 with that file, ended as follows.

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS frp-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

It took 9 min 47 s. Every other check passed in both runs, with the notes
of run eco-1.

3. Release 1.1 against release 1.0
----------------------------------

Release 1.1 differs from release 1.0 by the 24 cells of ECO 1 and the 52
nets routed again; run record eco-1 gives the change, the ECO's log and the
comparison of every figure. The trigger lines rise in the same cycle
(bench_trigger_latency_max_cycles 13.99 in both), and each pulse is at
least two cycles long (bench_trigger_min_high_cycles 2). Timing moved by at
most 0.5 ps outside the trigger paths, and the trigger pins keep 206.1 ps
of setup at SS against their 480 ps budget.

4. Views
--------

``make views`` wrote both builds' views, into build/frp/views and
build/frp_eco1/views. The check of the views compared every table of the
six Liberty views of each build with flat timing, and gave for both:

::

    check_liberty func ss: 812 arcs, 2380 of 2380 tables compared, 0 outside, worst difference 0.70 ps: PASS
    check_liberty shift ss: 788 arcs, 2332 of 2332 tables compared, 0 outside, worst difference 0.73 ps: PASS

5. Not checked
--------------

The items of run record eco-1, section 7, stand. The DRC deck drew 103 of
the die's 187 windows of the ECO layout over four draws, the six that hold
the ECO cells among them, and 163 of release 1.0's over 19.

6. Hashes
---------

The final DEF of release 1.1 (ECO 1), as ``make eco1-gds`` builds it, has
the SHA-256 90b19f1749bef23abefcb539bf07192d6e640a58eb19b36b2da189e5f9d8a21c,
in this release and in each rebuild made while release 1.2 was built. The GDS of this release carried
the date of its writing. Written without timestamps from commit 5060807 on,
it has the SHA-256
75a9e75902281c97aecb7b69ce5cae136879e9404ed1177c1d5453ee6a0afd48, which
release 1.2's clean rebuild gave again (runs/release-1.2.rst).

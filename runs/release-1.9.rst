Release 1.9: the 1.4 GHz grade of D0 under the release bars, and every release rebuilt in one run
=================================================================================================

1. Setup
--------

Release 1.9 is the grade's layout of run d0h-7: the flow of commit
7bcbdd7 with the settings that commit 8b05421 puts in the grade's settings
file, with the sign-off figures that the record run at commit 8b05421 wrote to
runs/signoff.csv (commit b0262d4). A fresh clone of
commit 9bea447 in a folder of its own, with build/ linked to an empty
folder, ran ``make signoff`` alone on the machine (15 cores, 47.2 GB): the
ten builds from an empty build folder, two layouts at a time; then the
full sign-off run on the ten configurations, two at a time as
SIGNOFF_PARALLEL gave it from runs/signoff-memory.txt, with frp-d0-1g4
held to the release bars (``--release``); then the own checks on the ten
layouts, each build's clock report on its own sign-off extraction, with
the hand-off views and their check, the LEF comparisons, the spare
reports, the pin checks, the register groups, the proofs of D0's and the
grades' netlists against their parents' RTL with their package checks;
and last the insertion table from the rebuilt layouts and the kept rows.
No other run shared the machine while the layouts and the sign-off runs
were made; CI ran beside the own checks (section 5). The DRC draws of runs/d0h-drc-windows.txt
ran before, in the working tree, on the same DEF and GDS.

2. Verdicts
-----------

The sign-off runs of ``make signoff`` ended as follows, in the order in
which they ended.

::

    SIGNOFF PASS frp-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS frp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS frp-lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS frp-1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS frp-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS frp-b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS frp-d0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS frp-c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS frp-d0-1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS frp-d0-1g4: 30 passed; not applicable: antenna, rebuilt, levels, faults

The run on frp-d0-1g4 held the grade to the release bars. Its check lines
stand in runs/release-1.9-signoff.txt; the release bars' own lines were

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       3 of 3 items passed, 602 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s

and its figures equal those that runs/signoff.csv records for the grade:
setup slack 18.782 ps and hold slack 10.258 ps, 47.478 mW, 62,810 timed
endpoints, trigger after the last flit 13.93 core cycles, 103.24 behind a
full reader backlog, shortest trigger pulse 2 cycles. The worst setup
slack of the lane clocks at SS, from the run's timing report, is
173.4 ps (rx_clk3).

The own checks then passed on every build: own-checks 18 of 18 on nine
builds and 22 of 22 on B1, the LEF checks of the revision, the base and B1
against release 1.1's, of D0 against C0's and of both grades against D0's,
the spare reports with their selftests, B1's bench and metal-only
selftests, the layer comparison's selftest, the pin checks of C0, D0 and
the grades, the register groups with their selftests, the proofs of D0's
netlist against C0's RTL and of each grade's against D0's (proved,
exit 0) and the three package checks. ``make insertion-table`` then made
runs/d0-insertion.txt again from the rebuilt layouts and
runs/d0-insertion-kept.tsv. Its figures equal the committed table's; one
cell changed, the settings column of release 1.7's row, from git to file,
because the fresh build's stamp matches D0's settings file on disk where
the earlier build had stamped an older committed version of it. The
target ended with ``make signoff exit 0``.

3. Hashes
---------

The rebuild's final DEF and GDS equal those recorded for releases 1.0 to
1.8 and those of run d0h-7, as the following table gives (SHA-256, first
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
1.9        frp_d0_1g4    ff4a4bf808e9e7ce    ae01fde574c2c4eb
=========  ============  ==================  ==================

The grade's settings file and the ECO's new settings (the constraints on
the extracted wires in every round, the inputs kept out of the shift
round, the bank gates' own buffer) leave every other build at its old
values, and the equal hashes of releases 1.0 to 1.8 show that their
layouts did not move.

4. Memory
---------

Each sign-off run's peak resident memory, summed over its process tree
and sampled every second (scripts/peak_memory.py), stands in
build/signoff/logs/memory-NAME.txt of the clone, as follows. The runs went
two at a time: make read 17.96 GB (frp-d0-1g4, measured alone in the
record run) as the largest peak of runs/signoff-memory.txt, and two such
runs with 4 GB reserved fit in the machine's 47.2 GB, three do not.

=============  =======  ========  =======  ======
Configuration  Peak GB  Peak at   Wall     Exit
=============  =======  ========  =======  ======
frp            16.34    271 s     1,396 s  0
frp-eco1       17.50    800 s     1,394 s  0
frp-1g25       17.63    519 s     1,454 s  0
frp-lp         18.24    458 s     1,442 s  0
frp-b0         16.58    504 s     1,605 s  0
frp-b1         17.33    563 s     1,617 s  0
frp-c0         14.40    378 s     2,185 s  0
frp-d0         15.75    1,253 s   2,107 s  0
frp-d0-1g25    16.87    1,494 s   2,219 s  0
frp-d0-1g4     16.59    479 s     2,286 s  0
=============  =======  ========  =======  ======

The sum of the peaks of two runs that went side by side is at most
35.87 GB (frp-1g25 with frp-lp), an upper bound of what they held together,
since their peaks fell at different times. Commit
90d7f0f puts these peaks in runs/signoff-memory.txt, keeping the larger
figure where a configuration was also measured alone (frp 17.09 GB,
frp-d0-1g25 15.40 GB, frp-d0-1g4 17.96 GB); the largest is now frp-lp's
18.24 GB, with which SIGNOFF_PARALLEL stays 2 on this machine.

5. Time
-------

The rebuild started at 18:17 UTC. The ten layouts, two at a time, were
done at 18:35 (18 min). The ten sign-off runs, two at a time, were done at
21:04 (2 h 29 min), with nothing else on the machine. The own checks, one
build after another, and the insertion table ran from 21:04 to 23:31
(2 h 27 min); from 21:50 to 22:39 CI ran beside them on a clean clone of
commit 90d7f0f (69 of 69 steps passed in 48 min 14 s). ``make signoff``
ended with exit 0 after 5 h 14 min. Each sign-off run took 23 to 38 min
two at a time on this machine, where the record run on frp-d0-1g4 took
12.8 min alone on the machine of that time, so the wall times here are
not comparable with release 1.8's.

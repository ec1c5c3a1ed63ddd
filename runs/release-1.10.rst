Release 1.10: the 1.4 GHz grade laid out again, and every release signed off under the lane FIFO pointer bounds
===============================================================================================================

1. Setup
--------

Release 1.10 is the 1.4 GHz grade's layout d of run d0h-8: the flow and
settings of commit 92f9610, in which a BUFx2 ahead of the bank gates'
own buffer brings the macros' clock within the skew limit over every
core_clk sink. The sign-off figures are those that the ten record runs at
commit cb280c8 wrote to runs/signoff.csv (commit 41c2908), under the new
lane FIFO pointer bounds (constraints/frp_lane_fifo.sdc) and the deskew
queue entries named as the FIFO words' destination in every configuration.

A fresh clone of commit 41c2908 in a folder of its own, with build/ linked
to an empty folder, ran ``make signoff`` (15 cores, 47.2 GB): the ten
builds from an empty build folder, two layouts at a time; then the full
sign-off run on the ten configurations, two at a time as SIGNOFF_PARALLEL
gave it from runs/signoff-memory.txt, with frp-d0-1g4 held to the release
bars (``--release``); then the own checks on the ten layouts, each build's
clock report over every sink on its own sign-off extraction, with the
hand-off views and their check, the LEF comparisons, the spare reports,
the pin checks, the register groups, the proofs of D0's and the grades'
netlists against their parents' RTL with their package checks; and last
the insertion table from the rebuilt layouts and the kept rows. Two DRC
draws of the grade's layout in the working tree (seeds 18 and 22) ran
beside the first two sign-off runs, and CI ran beside the own checks
(section 5).

2. Verdicts
-----------

The sign-off runs of ``make signoff`` ended as follows, in the order in
which they ended.

::

    SIGNOFF PASS frp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS frp-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS frp-lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS frp-1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS frp-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS frp-b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS frp-c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS frp-d0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS frp-d0-1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS frp-d0-1g4: 30 passed; not applicable: antenna, rebuilt, levels, faults

The run on frp-d0-1g4 held the grade to the release bars. Its check lines
stand in runs/release-1.10-signoff.txt; the release bars' own lines were

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       3 of 3 items passed, 224 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s

and its figures equal those that runs/signoff.csv records for the grade:
setup slack 14.549 ps and hold slack 10.211 ps, 47.515 mW, 62,810 timed
endpoints, 16 exceptions, trigger after the last flit 13.93 core cycles,
103.24 behind a full reader backlog, shortest trigger pulse 2 cycles.
Every other configuration passed its record check as well (26 of 26),
with the figures of the record runs.

The own checks then passed on every build: own-checks 18 of 18 on nine
builds and 22 of 22 on B1, each build's clock report over every sink on
its own sign-off extraction among them, with the selftest that moves one
macro clock pin onto the core_clk port's net; the LEF checks of the
revision, the base and B1 against release 1.1's, of D0 against C0's and of
both grades against D0's; the spare reports with their selftests, B1's
bench and metal-only selftests, the layer comparison's selftest, the pin
checks of C0, D0 and the grades, the register groups with their
selftests, the proofs of D0's netlist against C0's RTL and of each grade's
against D0's, and the three package checks. The grade's register groups
report (runs/d0-1g4-register-groups.txt) names layout d's final netlist
and gives the same counts. ``make insertion-table`` then made
runs/d0-insertion.txt again from the rebuilt layouts and
runs/d0-insertion-kept.tsv, with release 1.10's row after the kept rows of
run d0h-8. The committed table was made in the working tree afterwards
from the same layouts and sign-off runs, and differs from the rebuild's
only in the footnote of layout d0h-8/c, whose kept row names the router's
239 violations since. The target ended with ``make signoff exit 0``.

The skew over every core_clk sink at SS, from the clock reports of the
rebuild, is 42.4 ps in releases 1.0 and 1.1, 35.9 ps in release 1.2,
28.3 ps in release 1.3, 30.3 ps in releases 1.4 and 1.5, 33.4 ps in C0,
41.2 ps in D0, 51.8 ps in D0's 1.25 GHz grade and 65.7 ps in the 1.4 GHz
grade, against the limit of 80 ps.

3. Hashes
---------

The rebuild's final DEF and GDS equal those recorded for releases 1.0 to
1.8 and those of run d0h-8's layout d, as the following table gives
(SHA-256, first 16 hex digits, from build/signoff/logs/hashes.txt of the
clone).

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
1.10       frp_d0_1g4    481225124f95d0b9    7a6600cdea0f489f
=========  ============  ==================  ==================

The new tree setting is empty for every other build, and the constraints
that the layout flow reads changed in their comments alone, so the equal
hashes of releases 1.0 to 1.8 show that their layouts did not move.

4. Memory
---------

Each sign-off run's peak resident memory, summed over its process tree
and sampled every second (scripts/peak_memory.py), stands in
build/signoff/logs/memory-NAME.txt of the clone, as follows. The runs went
two at a time: make read 18.24 GB (frp-lp) as the largest peak of
runs/signoff-memory.txt.

=============  =======  ========  =======  ======
Configuration  Peak GB  Peak at   Wall     Exit
=============  =======  ========  =======  ======
frp            20.89    160 s     871 s    0
frp-eco1       17.30    497 s     880 s    0
frp-1g25       17.91    294 s     804 s    0
frp-lp         18.53    278 s     771 s    0
frp-b0         17.30    261 s     752 s    0
frp-b1         18.15    288 s     774 s    0
frp-c0         17.77    141 s     765 s    0
frp-d0         16.95    285 s     788 s    0
frp-d0-1g25    16.67    152 s     843 s    0
frp-d0-1g4     16.28    314 s     846 s    0
=============  =======  ========  =======  ======

frp's peak of 20.89 GB is 3.8 GB over its earlier measurements (17.09 and
16.34 GB), with the same layout and configuration apart from the second
constraints file. runs/signoff-memory.txt now takes, for each
configuration, the largest peak measured on its current layout in this
rebuild, in its record run and in run release-1.9; with frp's 20.89 GB,
two runs and the 4 GB reserve still fit in 47.2 GB.

5. Time
-------

The rebuild started at 08:29 UTC. The ten layouts, two at a time, were
done at 08:40 (10 min). The ten sign-off runs, two at a time, were done at
09:48 (1 h 8 min); DRC seeds 18 and 22 of the grade ran beside the first
two, from 08:42 to 08:52. The own checks, one build after another, and
the insertion table ran from 09:48 to 10:46 (58 min); from 09:55 to 10:15
CI ran beside them on a clean clone of commit 8a9c1bc (69 of 69 steps
passed in 20 min 9 s). ``make signoff`` ended with exit 0 after 2 h 17 min
(8,213 s). Afterwards CI passed all 69 steps again in 21 min 12 s on a
clean clone of commit b75bf69, alone on the machine.

Release 1.6: C0 under the release bars
======================================

1. Setup
--------

Release 1.6 is C0's layout of run c0-1, built by commit 322f534. A fresh
clone of it, with build/ linked to an empty folder, ran ``make signoff
SIGNOFF_FLAGS=--record`` (2 h 21 min, while draws of the sign-off DRC and
other runs shared the machine): the rebuild of release 1.0 from synthesis
to the GDS, ECO 1 on its routed database, the grade, the revision, base B0
and C0 from synthesis to their GDS, B1 from B0's final DEF by the
metal-only stage, the full sign-off run on the seven configurations, the
own checks on the seven layouts (each build's clock report on its own
sign-off extraction) with the hand-off views and their check, the LEF
comparisons of the revision, the base and B1 with release 1.1's, the
spare reports, B1's bench on B0's RTL, the metal-only stage's selftest,
the layer comparison's selftest, C0's pin check, spare report selftest and
register groups. The figures of frp-c0 that the record check wrote were
committed as 9b21197, and ``signoff run signoff/frp_c0.toml --release
--out build/signoff/frp-c0.release`` then ran in the same clone at that
commit, whose layouts are those of 322f534.

C0's own checks failed one item in that run: the floorplan check of commit
322f534 counted C0's 152 spare SDFHx1 flops as scan flops missing from
every chain. The check was mended by commit b4742a3, which changes no
layout, and ``make c0-own-checks CLOCK_SIGNOFF=build/signoff/frp-c0`` ran
again in the same clone at that commit. The DRC draws of
runs/c0-drc-windows.txt ran in the working tree on the same DEF and GDS.

2. Verdicts
-----------

The full run of ``make signoff`` ended as follows.

::

    SIGNOFF PASS frp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS frp-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS frp-1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS frp-lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS frp-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS frp-b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS frp-c0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own-checks: 18 passed, 0 failed     (five times)
    own-checks: 22 passed, 0 failed     (B1, with the spare checks)
    own-checks: 17 passed, 1 failed     (C0, check-final-floorplan, commit 322f534)
    lp-lef-check, b0-lef-check, b1-lef-check: the LEF equals release 1.1's, and a moved pin is told apart
    spare_report: PASS                  (B0)
    spare_report: 10 spares used, 902 left, no cell added, removed, moved or resized: PASS   (B1)
    b1-bench-selftest: base B0's RTL was caught without the lost flag
    b1-metal-eco-selftest: six bad change lists caught, each on its own fault
    layer-diff-selftest: same PASS; m1, m8 and both FAIL on exactly the changed held layers
    c0-pin-check: C0's pins equal flow/c0_pins.txt, and a moved pin is told apart
    c0-spare-report-selftest: SI and SE on a neighbour's tie net, a pulled pair and 16'h1601 caught
    c0-register-groups-selftest: a count one over, a renamed register and a register under another gate caught

The run of C0's own checks at commit b4742a3 ended as follows.

::

    check_floorplan: 67 items checked, 0 failed
    own-checks: 18 passed, 0 failed

The release run, which compares the figures of frp-c0 with runs/signoff.csv,
ended as follows.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS frp-c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 11 min 43 s. runs/release-1.6-signoff.txt holds the check lines of
both frp-c0 runs.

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
release 1.4     DEF   0c0c9dae02f08c37204a38ddd7481111b3f9e2f0553c4a8d24262d64f3a18cb6
release 1.4     GDS   ebb21ccb51cc93d30cd0807f1077828c512b88ba963974bab2aab01c00362fec
release 1.5     DEF   660f7aa21c9b4ed14e217ca3e5837b021ef6a21e4faa1f929c62c16a4b8e73cd
release 1.5     GDS   195587e980332fed8c907ba765db2e7fd56807f30ec31263533fb18ef8a5138c
release 1.6     DEF   717e3945e5cc6bfb919f8fbcb80e945d803174544d20b4f4bf1f47e1f79ef24e
release 1.6     GDS   450275610dc58ee9916681872830ca1cb54d22c8f7d775c3d01310de6ea2ca1e
==============  ====  ================================================================

Releases 1.0 to 1.5 keep the DEFs and GDS of their releases, and release
1.6's DEF and GDS equal those of run c0-1 in the working tree.

4. C0 against B1
----------------

The following table compares C0 with B1, each from its release run. Power
by unit and kind is in runs/c0-power.txt, the registers by gate in
runs/c0-register-groups.txt and the DRC windows in runs/c0-drc-windows.txt.

=====================================  ==================  ==================
Figure                                 Release 1.5 (B1)    Release 1.6 (C0)
=====================================  ==================  ==================
Die area                               17,399 µm²          15,196 µm² (-12.7%)
Core area                              16,256 µm²          14,125 µm²
Utilization at floorplan (own)         56.13%              64.44%
Utilization after routing (own)        67.7%               78.5%
Power on the workload                  47.569 mW           47.957 mW
Power outside the macros               16.432 mW           16.820 mW
Clock network, hold buffers            4.368, 0.302 mW     4.728, 0.439 mW
Static IR drop, VDD                    1.69% (11.83 mV)    1.57% (10.96 mV)
Setup func SS / TT / FF                +76.6 / +195.1 /    +77.8 / +196.6 /
                                       +201.9 ps           +203.4 ps
Hold func SS / TT / FF                 +28.2 / +15.8 /     +26.7 / +14.1 /
                                       +8.7 ps             +7.9 ps
Setup shift SS                         +5576.8 ps          +5581.9 ps
core_clk skew, insertion SS (sign-off  30.0, 326.0 ps      33.4, 306.4 ps
extraction, own clock report)
core_clk skew, insertion FF            23.6, 194.3 ps      24.8, 180.6 ps
rx insertion SS, worst spread          106.5, 4.4 ps       107.2, 4.0 ps
Lane offset SS                         -23.4 to +29.0 ps   -24.6 to +26.8 ps
Lane offset FF                         -15.4 to +8.0 ps    -16.1 to +6.4 ps
SLVT share (own)                       1.26%               1.40%
Hold buffers, shift only (own)         613, 32             886, 40
Clock tree buffers                     961                 1,843
Spares                                 912 (164 DFFHQNx1)  700 (152 SDFHx1)
IDENT                                  16'h1401            16'h1600
DRC windows drawn                      161 of 187 over 17  141 of 160 over 25,
                                                           all outside the macros
=====================================  ==================  ==================

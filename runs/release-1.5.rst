Release 1.5: B1 under the release bars
======================================

1. Setup
--------

Release 1.5 is commit bd0c22c. A fresh clone of it, with build/ linked to
an empty folder, ran ``make signoff SIGNOFF_FLAGS=--record`` (1 h 40 min
11 s): the rebuild of release 1.0 from synthesis to the GDS, ECO 1 on its
routed database, the grade, the revision and base B0 from synthesis to
their GDS, B1 from B0's final DEF by the metal-only stage, the full
sign-off run on the six configurations, the own checks on the six layouts
(each build's clock report on its own sign-off extraction) with the
hand-off views and their check, the comparison of the revision's, the
base's and B1's LEFs with release 1.1's, the base's and B1's spare
reports, B1's bench on B0's RTL and the metal-only stage's selftest. The
figures of frp-b1 that the record check wrote were committed as 82413c1,
and ``signoff run signoff/frp_b1.toml --release --out
build/signoff/frp-b1.release`` then ran in the same clone at that commit,
whose layouts are those of bd0c22c. The DRC draws of
runs/b1-drc-windows.txt ran in the working tree on the same DEF and GDS.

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
    own-checks: 18 passed, 0 failed     (five times)
    own-checks: 22 passed, 0 failed     (B1, with the spare checks)
    lp-lef-check: the revision's LEF equals release 1.1's, and a moved pin is told apart
    b0-lef-check: the base's LEF equals release 1.1's, and a moved pin is told apart
    b1-lef-check: B1's LEF equals release 1.1's, and a moved pin is told apart
    spare_report: PASS                  (B0)
    spare_report: 10 spares used, 902 left, no cell added, removed, moved or resized: PASS
    b1-bench-selftest: base B0's RTL was caught without the lost flag
    b1-metal-eco-selftest: six bad change lists caught, each on its own fault

The release run, which compares the figures of frp-b1 with runs/signoff.csv,
ended as follows.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       8 of 8 items passed, 125 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS frp-b1: 30 passed; not applicable: antenna, rebuilt, levels, faults

It took 9 min 26 s. runs/release-1.5-signoff.txt holds the check lines of
both frp-b1 runs.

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
==============  ====  ================================================================

Releases 1.0 to 1.4 keep the DEFs and GDS of their releases, and release
1.5's DEF equals that of run b1-1b in the working tree. B1's LEF is
byte-identical to release 1.1's (SHA-256 dd15f3b3...).

4. B1 against base B0
---------------------

The following table compares B1 with base B0, each from its release run.
Power by unit and kind is in runs/b1-power.txt, the spares used in
runs/b1-spare-usage.txt and the metal-only stage's report with the layer
comparison in runs/b1-layers.txt.

=====================================  ==================  ==================
Figure                                 Release 1.4 (B0)    Release 1.5 (B1)
=====================================  ==================  ==================
Power on the workload                  47.567 mW           47.569 mW
Power outside the macros               16.430 mW           16.432 mW
Spare cells                            0.000 mW            0.002 mW
Static IR drop, VDD                    1.69% (11.83 mV)    1.69% (11.83 mV)
Setup func SS / TT / FF                +77.0 / +195.1 /    +76.6 / +195.1 /
                                       +201.9 ps           +201.9 ps
Hold func SS / TT / FF                 +28.2 / +15.8 /     +28.2 / +15.8 /
                                       +8.7 ps             +8.7 ps
Setup shift SS / TT / FF               +5577.9 / +5702.4   +5576.8 / +5701.5
                                       / +5771.0 ps        / +5770.9 ps
Hold shift SS / TT / FF                +28.2 / +15.8 /     +28.2 / +15.8 /
                                       +8.7 ps             +8.7 ps
core_clk skew, insertion SS (sign-off  30.0, 326.0 ps      30.0, 326.0 ps
extraction, own clock report)
core_clk skew, insertion FF            23.6, 194.3 ps      23.6, 194.3 ps
Joined leaf clknet_leaf_91, sinks and  23, 317.5 ps (SS),  24, 318.1 ps (SS),
mean arrival                           187.3 ps (FF)       187.7 ps (FF)
rx insertion SS, worst spread          106.5, 4.4 ps       106.5, 4.4 ps
Lane offset SS                         -23.4 to +29.0 ps   -23.4 to +29.0 ps
Lane offset FF                         -15.4 to +8.0 ps    -15.4 to +8.0 ps
SLVT share (own)                       1.26%               1.26%
Utilization at floorplan (own)         56.12%              56.13%
Hold buffers, shift only (own)         613, 32             613, 32; no spare
                                                           buffer
Registers                              15,016              15,017
Router violations, DRC, LVS            0; 0 in 139 of 187  0; 0 in 161 of 187
                                       windows (9 draws);  windows (17 draws);
                                       pass                pass
Cells used from the spares             --                  1 DFFHQNx1, 4 AO22,
                                                           3 NOR2, 1 NAND2,
                                                           1 INVx2
Nets created, nets rerouted            --                  10, 22 (32 in the
                                                           frozen check)
Masks new against B0                   --                  V1 to V5, M2 to M6
Trigger latency, shortest pulse        13.99, 2 cycles     13.99, 2 cycles
IDENT                                  ..._1400            ..._1401
=====================================  ==================  ==================

Every arc of B1's six Liberty views lay within 0.79 ps of flat timing.
B1's utilization at the floorplan is taken on the netlist of its
resynthesis, which holds the 16 cells of the flag's logic that the layout
builds from spares, so it reads 0.01 points above B0's. The flag's paths
have +264.4 ps of setup at SS, and its scan links hold by +25.4 ps and
+17.2 ps at FF in shift mode (run b1-1b).

5. Not checked
--------------

The kit has no antenna rules, so the new nets' antennas are unchecked.
The DRC deck drew 161 of B1's 187 windows over 17 draws, all 15 windows
that the change touches among them; 26 windows were never drawn. Macro
timing and power rest on the typical-only view and are estimates, and one
SPEF serves every corner. Five compare points of the rtl check
(u_vc_tracker.abort_pending) rest on random cycles, as in every build.

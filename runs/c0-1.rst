Run c0-1: C0's first layout in the compact outline
==================================================

1. Setup
--------

``make c0-gds`` laid out C0 from B1's sources with C0's patch (IDENT
64'h4652_5000_0006_1600) in build/frp_c0, with the settings of
flow/frp_c0.mk at commit 43ea09a: core 94.770 x 149.040 µm, die 99.090 x
153.360 µm (15,196 µm²), density margin 0.03, 48 core spare islands and
four lane islands of SDFHx1 spares, and base B0's other settings. The
outline and settings follow the area plan and its review (design review,
section "Compact Derivative C0").

2. Results by stage
-------------------

==================== ==============================================================
Stage                Result
==================== ==============================================================
Synthesis            43,681 cells, 15,017 registers (B0's and the loss flag)
Floorplan            cells and macros 63.45% of the core, 64.43% with the spares;
                     column 20.574 µm from the core's west edge, 6.48 µm above the
                     core's south edge
Placement            density target 0.82 for 7,338.1 µm² of cells, least feasible
                     0.816, area +4.09% from timing-driven repair; 152 spare flops,
                     548 spare gates, 700 tie cells in 52 islands; lane regions
                     8.97 x 24.03 µm
Trial global route   overflow 0 after extra iterations (19,480 tracks on the first
                     routes); tightest area 109% at (20.5, 53.6) µm, the column's
                     west hold channel; setup at SS +102.2 ps (+87.6 ps on the
                     route's wires)
Clock trees          setup at SS +40.8 ps before repair, hold at FF +6.4 ps
Routing              global overflow 0 (12,589 tracks on the first routes, 3 after
                     them, 0 after one extra iteration); detailed route 72, 18,
                     then 0 violations; setup at SS +65.4 ps, hold at SS +24.9 ps
ECO rounds           3 ends under the margins in func, 36 in shift, 0 after
==================== ==============================================================

The placement and global route met the plan's bar (no overflow, setup at
SS well within 5% of the period) before detailed routing started.

3. Sign-off
-----------

``make c0-signoff`` (signoff/frp_c0.toml) passed 28 checks and failed only
the record, as a configuration does before its first recorded run:

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       22 of 22 items passed
    PASS  power        8 of 8 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        6 of 6 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for frp-c0: run once with --record, and commit it
    SIGNOFF FAIL frp-c0 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

========================== ====================================================
Figure                     C0, run c0-1
========================== ====================================================
Die area                   15,196 µm² (limit 15,200)
Setup func SS / TT / FF    +77.8 / +196.6 / +203.4 ps (trace_ready at SS)
Hold func SS / TT / FF     +26.7 / +14.1 / +7.9 ps
Shift setup SS, hold FF    +5,581.9 ps, +7.9 ps
Power on the workload      47.96 mW (limit 48.2)
Static IR drop             1.57% VDD, 1.46% VSS
Cell area                  8,763.4 µm² with the macros' 2,247.2 µm², 77.9%
                           of the core
Wire length                367,070 µm
DRC                        0 judged markers in 36 of 160 windows (default draw)
========================== ====================================================

The static drop came out below B0's 1.69%, not near 1.95% as the review's
scaling gave (finding A3); its worst points are at the bank 2 macros in
both builds. Power is 0.39 mW above B1's 47.57 mW.

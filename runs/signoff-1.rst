Run signoff-1: first full sign-off on the routed GDS
====================================================

1. Setup
--------

``make gds`` rebuilt the design from the files of commit b11a71b, from
synthesis through placement, clock trees, routing, the ECO rounds and the
GDS merge, in about 10 minutes on 8 threads. The layout equals that of run
route-5, whose floorplan changes that commit holds. ``signoff run
signoff/frp.toml -j 8`` then ran every check in the modes func and shift at
every corner. A second run with ``--record`` wrote runs/signoff.csv, which
the record check compares with from then on.

2. Verdict
----------

The first run ended in SIGNOFF FAIL on one item alone: the record check
found no runs/signoff.csv. Every other check passed. The second run, with
``--record``, ended as follows.

::

    PASS  lock         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  grid         7 of 7 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  crossings    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  macros       7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  routing      5 of 5 items passed
    PASS  bench        20 of 20 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       22 of 22 items passed
    PASS  sdc          27 of 27 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        8 of 8 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS frp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run's notes, which say what the checks left out or estimated:

::

    note: mode shift only shifts scan chains, and was not searched
    note: compared only with scan_en = 0
    note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 15 more
    note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
    note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    note: paths that touch fakeregfile_128x64 are estimates: the timing views are typical only
    note: one set of RC rules serves the slow and the fast corner
    note: not a full proof: 5 of 46369 compare points rest on 20000 random cycles (u_vc_tracker.abort_pending[0], ...)
    note: the deck ran on 38 of the die's 187 windows; --seed draws others
    note: 29151 markers lie in 13 rules that stock blocks break too, and are not judged
    note: activity comes from a run without cell delays, so glitch power is left out
    note: the power of fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    note: survivor 18 (all): rtl/frp_vc_tracker.sv:283: bit 25 of 'protocol_errors + {30'd0, protocol_pending}' stuck at 0
    note: static, with ideal supplies: VDD over its 5 pin shapes on M9; VSS over its 5 pin shapes on M9

3. Figures
----------

The following table gives the figures of report.json, in ps unless marked.
TNS is 0 in every mode and corner, since no slack is negative.

==============================  ==========  ==========  ==========
Figure                          SS          TT          FF
==============================  ==========  ==========  ==========
Setup slack, func               112.2       210.1       214.7
Hold slack, func                18.9        12.0        6.3
Setup slack, shift              5,621.0     5,727.6     5,785.5
Hold slack, shift               18.9        11.7        6.3
core_clk mean arrival, func     251.2       186.9       150.9
rx_clk0 to rx_clk3 arrival      95.7-96.7   70.3-71.0   56.0-56.6
scan_clk mean arrival, shift    315.4       228.1       178.9
==============================  ==========  ==========  ==========

Other figures: clock skew 32.8 ps, port skew 17.3 ps, clock slew 38.9 ps;
63,040 placed cells with 45,761 logic cells at synthesis; cell area
9,324.3 um2, macro area 2,247.2 um2, utilization 71.7% of the core;
378,302 um of wire and 612,988 vias on M2 to M7, none on M8 or M9; no router
violation; DRC 0 judged violations; power 51.64 mW on the workload (macros
31.14 mW, clock 5.17 mW, leakage 1.09 mW); static drop 12.25 mV (1.75%)
against the limit of 2%; coverage 99.5% of lines and 99.4% of branches;
mutants 96.7% of all and 100% of control.

4. Own checks
-------------

``make own-checks`` on the same build first failed three items:

* lane-offset-selftest and cell-report-selftest: the faulty copies could
  not be made on the ECO database, because the clock tree stage marks the
  matched lane nets and cells dont-touch. The copy script now frees the
  one net that it edits and skips dont-touch cells.
* scan-capture, capture of the core domain: 28 flops of
  u_reader.message_data had an unknown D at capture. In the first cycles of
  the load shift the read address comes from flops that are still unknown,
  so the simulator read an unknown word into the macros' read registers.
  The testbench now sets the read registers again after the load shift,
  as silicon would hold a word of the preloaded contents.

With these changes the checks pass; the figures are in the README and in
the reports under build/frp/reports.

5. Planned
----------

About 7,400 hold buffers (HB1xp67 and HB2xp67) lie in the design, and
4,952 of them drive a scan input directly: chain neighbours hang on
different branches of the core_clk tree. Restitching the chains by clock
tree leaf after the tree is built would remove most of them.

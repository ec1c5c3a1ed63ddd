Run 1g25-1: first build of the 1.25 GHz grade
=============================================

1. Setup
--------

``make grade-gds`` built the grade from commit 60121d0's flow (working tree)
in build/frp_1g25: release 1.1's patched sources synthesized at a core_clk
of 800 ps, then release 1.0's floorplan, grid, placement, clock tree,
routing and ECO scripts with release 1.0's settings. Only the period
differed. The whole flow took 93 s at 8 threads. ``signoff run
signoff/frp_1g25.toml`` then ran every check.

Synthesis met 800 ps by its estimate with 46,013 cells and 9,080.4 um2
(release 1.1's patched copy at 888.9 ps: 46,061 cells, 9,083.2 um2), so the
netlist's area held, and the floorplan check read 56.14% of the frozen core
for netlist and macros, inside the window of 55% to 57%.

2. Result
---------

Timing closed with margin, and the layout failed the drop-in test:

::

    FAIL  frozen       1 of 3 items passed
            fail pins: 240 changes: core_rst_n (was M5 93.216 0.0 93.24 0.084, is M5 92.736 0.0 92.76 0.084), ...
            fail pin_order: 227 changes: core_clk (was bottom edge after scan_out[10], is bottom edge after scan_out[16]), ...
    ERROR record       runs/signoff.csv has no row for frp-1g25
    SIGNOFF FAIL frp-1g25 (not signed off): 28 passed; failed: frozen, record

Setup slack was +64.9 ps at SS, +161.5 ps at TT and +203.5 ps at FF, hold
+9.8 ps at FF. The workload drew 53.62 mW and the drop was 12.92 mV
(1.85%).

3. Diagnosis and fix
--------------------

The pin script places the lanes and core_clk at fixed places, and leaves
the south, east and north pins to the pin placer, which orders them by the
netlist's connections. The new netlist moved 240 of them. The grade now
places every pin from a table of release 1.1's pin shapes
(flow/frozen_pins.txt, written by ``make pin-table`` with
scripts/pin_table.tcl from release 1.1's final database), named in the
grade's settings file. The grade's floorplan then gave the same 400 pin
shapes as the table, shape for shape. The record check needs the
figures of a recorded run, which the release run writes.

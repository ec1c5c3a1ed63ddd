Run route-1: first detailed route
=================================

1. Setup
--------

The layout of run place-4, rebuilt on the current netlist (SHA-256 begins
94206fe7a988), took clock trees with the muxes at their pins and hold repair
at a 10 ps margin (10,331 hold buffers, 72% utilization). The global route
was repaired on its own parasitics and then routed in detail.

2. Result
---------

The global route ended without overflow, with 590,059 um of wire and its
fullest area at 114% of what detailed routing can fill. Setup slack at SS
was 95.3 ps and hold slack at FF 8.9 ps on global-route parasitics. Detailed
routing stopped after 11 rounds with 1,571 violations. The router's report
gave, for example, a rectangle rule at the pin of rx_data0[0] (x from 0.024
to 0.065 um, y = 36.372 um, M4), and M4 spacing between a net and the low
macro of bank 0 from x = 25.091 to 25.156 um at y = 18.192 um.

The following table sorts the violations by place.

==========================================  ==========  =======================================
Place                                       Violations  Kinds
==========================================  ==========  =======================================
Lane pins at the west edge (x < 0.1 um)     272         Rect Only, Width Table on M4
West pins of the low macros (x = 25.1 um)   1,297       spacing to the macro's M4 obstruction,
                                                        shorts and end-of-line rules on M4 to M6
Elsewhere                                   2           spacing on M5
==========================================  ==========  =======================================

The run then stopped at fill on a wrong argument list, which the script no
longer passes.

3. Cause
--------

The lane and core_clk pins are drawn 0.048 um square, and no entry of the M4
or M5 width table allows a wire 0.048 um wide. The low macros lie on a grid
that puts an M5 track across each of their M4 pins. The router then drops
its via onto the pin, 0.076 um from the macro's M4 obstruction, which breaks
the spacing rule. The high macros are mirrored, so no M5 track crosses their
pins, and they routed clean.

4. Fix
------

The floorplan was changed in a copy for runs route-2 and route-3. Pins are
one track wide across the wire and 0.084 um along it, as the pin placer
draws the other pins. Run route-2 moved the low macros 0.024 um east; run
route-3 moves the whole column three sites west, which keeps every macro on
the site grid and leaves no M5 track across a pin of either half. The
floorplan scripts of the repository do not hold this change yet.

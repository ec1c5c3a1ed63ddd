Run cts-1: first clock trees
============================

1. Setup
--------

The trees were built on the placed layout of the current netlist (SHA-256
begins 94206fe7a988) with LVT buffers, a skew limit of 30 ps and the tree
builder's own slew aim. The clock muxes stayed where placement had put them.
Hold was repaired with a 10 ps margin, with scan_en freed so that the shift
paths from each QN to the next SI were repaired too.

2. Result
---------

The rx trees missed their insertion limit, and the lane offset missed its
window at SS. The following lines are from the clock tree report before
repair (late arrivals at SS, offsets as data path less clock path).

::

    rx_clk0   ss   307   131.1   119.3   120.4   1.2
    rx_clk2   ss   307   145.9   132.9   134.4   1.5
    lane 2 data offset   ss   33   -103.1   -95.9

Each rx clock path held a BUFx16f root buffer between the pin and the mux
(22 ps), and the tree builder had swapped the mux to SLVT. The core_clk mux
stood 55 um from its pin, at the south-west corner. Hold repair found 10,058
ends, nearly all at SI pins at FF, and added 10,344 buffers.

3. Cause
--------

The tree builder treats the port net as the root of each clock, so it
buffers the wire from the pin to the mux and sizes the mux. The capture
flops of a lane are fed by one port buffer, so the data path is about 35 ps
against about 100 ps of clock path. Scan chains are stitched by location
before the trees exist, so neighbours in a chain often hang on different
branches, where the 5% derates leave 15 to 25 ps of skew at FF.

4. Fix
------

Each clock mux is moved to its pin, and the mux and the net from the pin are
kept as they are. Leaves of 40 sinks give each rx tree two levels below its
mux. Two LVT buffers before every capture flop give the data path as many
stages as the clock path. Hold is repaired with a 2 ps margin, with the
kit's hold buffers freed for that step. The following table compares the
runs, with the tree of run route-3 on the same netlist.

=================================  ==============  ==============
Figure at SS                       cts-1           route-3
=================================  ==============  ==============
rx insertion, worst lane           145.9 ps        108.5 ps
Lane data offset                   -81 to -103 ps  -21 to -30 ps
core_clk insertion                 285.6 ps        308.8 ps
Buffers from hold repair           10,344          7,608
=================================  ==============  ==============

5. Not checked
--------------

The 10,344 buffers were not routed. The hold margin of 2 ps rests on the
later repairs on global-route and extracted parasitics.

Run place-5: six filters and the MARK flag
==========================================

1. Setup
--------

Two inputs changed from run place-4. FILTER_COUNT fell from 8 to 6, as the
first synthesis chose (the record of the first synthesis), and the aligner
now stores the MARK compare with each deskew queue word, because run place-4's
worst path ran from a queue's read pointer through the 6:1 head multiplexer
and the 32-bit compare into each queue's count. The flow and its settings are
those of run place-4. The outline was sized again from the new netlist for
56% utilization.

2. Result
---------

The following table compares the two runs. Setup slack is at SS with
placement parasitics, then global-route parasitics in brackets.

=======================  ================  ================
Figure                   place-4           place-5
=======================  ================  ================
FILTER_COUNT             8                 6
Synthesized cells        53,112            45,861
Placed cells             59,576            51,282
Core um                  110.376 x 165.510 104.166 x 156.060
Column west edge um      22.464            24.192
WNS core_clk ps          13.9 (30.7)       47.7 (57.3)
WNS rx_clk0..3 ps        152.8 (153.9)     153.3 (153.8)
WNS lane crossings ps    533.7             342.7
TNS ps                   0                 0
Global route overflow    0                 3 tracks on 3 edges
Wire length um           523,996           450,787
SLVT share of cells      1.9%              1.8%
Density west / east      51.3% / 64.0%     52.7% / 63.6%
=======================  ================  ================

Placed cells count every cell but taps, with the eight macros and 513 tie
cells. The worst core_clk path now runs through the VC tracker's 32-bit
LINK_ABORTS counter, which is met.

::

    Startpoint: u_vc_tracker.abort_pending[1]$_SDFF_PP0_
    Endpoint: u_vc_tracker.link_aborts[31]$_SDFF_PP0_
                                     47.74   slack (MET)

The worst crossing path now ends on the new flag, which is bounded by the
lane crossing's set_max_delay of one core period and has 342.7 ps to spare.

3. Unchecked
------------

Hold, the clock trees, detailed routing and extraction were not run. All
slack uses ideal clocks. The three overflowing global-route edges were not
located.

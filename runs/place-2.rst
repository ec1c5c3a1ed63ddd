Run place-2: west units held by a fence
=======================================

1. Setup
--------

The column stayed at 30.672 um as in run place-1. The 3,969 registers of the
aligner, the VC tracker and the completion queue were put into a placement
region west of the column, beside and between the lane regions. Their logic
cells stayed free.

2. Result
---------

Both timing and routing failed. The global route left 33.1% of the die above
the capacity of detailed routing, up to 760% at the pin edge of the high
macros, and its parasitics took core_clk to -457 ps. The worst path at
placement was this one.

::

    core_clk -78.54 u_vc_tracker.drop_count[480] -> u_vc_tracker.drop_count[488]

The following table compares the run with run place-1.

=========================  ==============  ================
Figure                     place-1         place-2
=========================  ==============  ================
WNS core_clk (global)      62.7 ps         -457.0 ps
WNS rx (global)            154.6 ps        -131.7 ps
Global route overflow      0               151,228 tracks
Wire length                562,200 um      1,023,308 um
Density west / east        65.4% / 68.4%   46.3% / 77.4%
=========================  ==============  ================

3. Cause
--------

The tracker's registers were held west while the logic that joins them to
the completion queue, the reader and the buffer write port followed its other
ends east. Every tracker path then crossed the column, where M6 is the only
east-west layer.

4. Decision
-----------

No fence is used for the west units. The rejected region is not in the flow.

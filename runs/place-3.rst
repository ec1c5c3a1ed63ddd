Run place-3: column from the placed split
=========================================

1. Setup
--------

The column was placed from the split of the units that stay west of it when
placement is free: the lane receivers, the aligner and the completion queue
(20.9% of the synthesized cell area). Its west edge moved to 22.464 um. All
else was as in run place-1.

2. Result
---------

The following table compares the run with run place-1.

===========================  ==============  ==============
Figure                       place-1         place-3
===========================  ==============  ==============
Column west edge             30.672 um       22.464 um
WNS core_clk (placement)     66.4 ps         87.3 ps
WNS core_clk (global)        62.7 ps         78.4 ps
Wire length                  562,200 um      532,614 um
Tightest global route area   113%            99%
Filter registers west        733.0 um2       185.9 um2
Density outside channels     65.4% / 68.4%   64.2% / 68.4%
===========================  ==============  ==============

The tracker stayed east (493.0 um2 of its registers), and the filters left
the west rows.

3. Decision
-----------

The flow places the column from the area of the lane receivers, the aligner
and the completion queue. The tracker and its write request register lie east
of the column, next to the reader. The flit bus from the aligner and the low
halves' write data to their pins must then cross the column.
This differs from the floorplan of the specification, which lists the tracker
west of the column.

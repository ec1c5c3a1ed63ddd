Run place-1: column from the planned area split
===============================================

1. Setup
--------

The macro column was placed from the area split of the units that the
floorplan of the specification puts west of it: the four lane receivers, the
aligner, the VC tracker and the completion queue. Their cells, made-up logic
names included, hold 30.5% of the synthesized cell area, which put the
column's west edge at 30.672 um in the core. The lanes took a quarter of the
west edge each, and the placer raised the target density from 0.62 to 0.66
because the cells needed more than 0.62 of the free rows.

2. Result
---------

Timing met at SS. The worst core_clk paths, from the timing report, were
these.

::

    core_clk 66.40 u_align.gen_queue[3].read_pointer[1] -> u_align.gen_queue[0].count[2]
    core_clk 74.82 u_config.compare_address[4] -> u_config.count_value[43]

The global route ended without overflow and 562,200 um of wire. Its fullest
area lay at the pin edge of the high macros (x = 47 um, y = 107 um), at 113% of
the capacity of detailed routing, and 0.6% of the die was above 100%.

The placed cells did not follow the split. The following table gives the
register area by unit on each side of the column (named registers only).

==================  =========  =========
Unit                West um2   East um2
==================  =========  =========
u_vc_tracker        43.4       493.0
u_completion_queue  306.9      180.1
gen_filter          733.0      2,928.7
==================  =========  =========

3. Cause
--------

The tracker's pointers, drop counters and release port are tied to the
completion queue and the reader, both east of the column, so the placer
moved the tracker east. Its rows in the west were then filled with filter
registers, whose 608-bit compare inputs come from the message register east
of the column. This is the crossing that the design review (finding DR-5)
set out to avoid.

4. Decision
-----------

Run place-2 tried to hold the west units west, and run place-3 placed the
column from the split of the units that stay west.

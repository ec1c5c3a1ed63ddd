Run 1g25-3: lane trees of two levels
====================================

1. Setup
--------

Run 1g25-2 with the lane tree fix and the hold buffer class, commits
33890d6 and earlier, built by ``make grade-gds`` in the working tree and
run through the full sign-off (``signoff run signoff/frp_1g25.toml``, 11 min
43 s at -j 8) and ``make grade-own-checks`` (3 min 43 s). Release 1.0 and
ECO 1 were rebuilt with the same scripts, and their final DEFs stayed
byte-identical (96f4c7c2... and 90b19f17...).

2. Result
---------

Every check of the sign-off command passed but record, which needs the
release run's row in runs/signoff.csv:

::

    PASS  frozen       3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    ERROR record       runs/signoff.csv has no row for frp-1g25
    SIGNOFF FAIL frp-1g25 (not signed off): 29 passed; failed: record

``make grade-own-checks`` gave 18 passed, 0 failed. The following table gives
the figures against runs 1g25-1 and 1g25-2.

================================  ==========  ==========  ==========
Figure                            1g25-1      1g25-2      1g25-3
================================  ==========  ==========  ==========
Setup SS / TT / FF, ps            64.9 /      47.1 /      51.6 /
                                  161.5 /     151.5 /     152.9 /
                                  203.5       200.3       200.7
Hold SS / TT / FF, ps             29.7 /      14.5 /      26.1 /
                                  17.6 / 9.8  6.8 / 5.5   17.0 / 9.7
Frozen pins and order changed     240, 227    0, 0        0, 0
rx insertion SS, worst, ps        not run     123.9       107.5
Hold buffers                      not run     1,384       1,286
Power, mW                         53.62       53.39       53.35
IR drop VDD                       1.85%       1.81%       1.83%
================================  ==========  ==========  ==========

The following table gives the path classes at SS against the starting
point, from scripts/path_classes.tcl on each run's sign-off extraction, in
ps. The script's core_clk figure reads 3 ps above the sign-off command's.

===================================  ==========  ==========  ========
Class, setup at SS                   1g25-start  1g25-3      Change
===================================  ==========  ==========  ========
core_clk group, worst                +14.4       +54.6       +40.2
trace_ready into the output queue    +14.4       +54.6       +40.2
reader message select                +23.2       +119.3      +96.1
VC tracker pointer update            +24.6       +89.7       +65.1
read crossbar into message register  +95.6       +106.3      +10.7
trace and trigger outputs            +97.2       +128.2      +31.0
macro inputs (estimate)              +131.9      +185.5      +53.6
macro outputs (estimate)             +153.7      +172.9      +19.2
lane FIFO crossings into core_clk    +273.1      +316.5      +43.4
===================================  ==========  ==========  ========

The classes that release 1.0's synthesis built for 888.9 ps gained most
once synthesized for 800 ps. trace_ready stays the worst class, because its
path is the pin's 400 ps budget and the output queue's pop logic.

3. Not checked
--------------

The DRC deck drew 38 of the die's 187 windows, as in every default run.
Macro timing and power rest on the typical-only view and are estimates.

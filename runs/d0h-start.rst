Run d0h-start: D0 synthesized and placed at 0.714 ns
====================================================

1. Setup
--------

D0's sources with the grade's IDENT patch (IDENT_BASE 8'h19) were
synthesized for a core_clk period of 714 ps and laid out with the 1.25 GHz
grade's settings through placement and the clock trees (``make
d0-1g4-cts`` at commit 4ff9120). The port budgets stay as D0's in ps, so
every core port path gives up 86 ps against the 1.25 GHz grade. The path
classes were read with ``make path-classes`` on the tree stage's database,
at SS, with wires estimated from placement.

Synthesis gave 43,157 cells and 15,017 registers and met its own estimate
of the layout with 3 ps to spare. The tree stage's repair resized 8,790
cells (6,353 of them Vt swaps), inserted 797 buffers and removed 674,
and inserted 5 hold buffers.

2. Path classes
---------------

Every class met setup and hold at SS at the tree stage. The following
table gives the worst setup path of each class with its logic depth
(buffers and delay cells in brackets), data path delay and wire share, in
ps, beside the 1.25 GHz grade's starting point (run d0g-start).

===================================  ========  ========  ======  =====  ===========  ==================
Class                                Slack     Depth     Data    Wire   d0g-start    Limited by
===================================  ========  ========  ======  =====  ===========  ==================
trace_ready into the output queue    +22.0     6 (3)     215.2   1.8%   +25.7        port budget, skew
trace and trigger outputs            +43.4     2 (2)     116.3   0.5%   +112.3       output budget
scan ports                           +75.2     5 (5)     282.5   13.3%  +98.1        port budget
inferred clock gate enables          +76.3     7 (4)     455.4   6.7%   +125.4       gate clock early
VC tracker pointer update            +76.8     14 (2)    549.1   2.2%   +135.9       logic depth
RTL clock gate enables               +78.4     6 (3)     450.8   1.7%   +119.9       gate clock early
read crossbar into message register  +84.7     8 (4)     538.6   3.7%   --           macro access time
reader message select                +96.2     17 (2)    560.1   0.2%   +90.4        logic depth
macro outputs                        +98.7     4 (1)     535.3   5.7%   +125.5       macro access time
timestamp into its register          +121.0    3 (2)     160.8   0.3%   +205.9       --
macro inputs                         +122.0    8 (6)     467.3   17.3%  +202.5       wire to the column
lane FIFO crossings into core_clk    +251.7    8 (3)     435.3   1.7%   +356.7       max delay 714 ps
===================================  ========  ========  ======  =====  ===========  ==================

The worst hold slack at SS was +18.6 ps, on trace_ready's paths, and at
FF +6.3 ps. The tree stage's repair took the logic-depth classes from the
1.25 GHz grade's margins to between 77 and 96 ps, mostly by Vt swaps.

The worst end is trace_ready into the output queue. Its 400 ps budget
counts from a register whose clock arrives 30.2 ps after the capture
register's, and three of its six cells are the port buffer and its delay
cells. The 60 ps shortfall estimated from the 1.25 GHz grade's table did
not appear, because the repair sized this path again at 714 ps.

3. Clock trees
--------------

The builder placed 1,037 tree buffers, 987 of them on core_clk, with
304.1 ps of insertion at SS and 184.2 ps at FF and a spread of 34.1 ps at
SS (runs/d0-insertion.txt). The macros' clock pins arrived 7 to 21 ps
ahead of the register mean at SS.

4. Power estimate
-----------------

Scaling the 1.25 GHz grade's core_clk power (runs/d0g-power.txt) by
800/714 and leaving the lane receivers unscaled gives about 49.6 mW on the
workload, against the limit of 51.2 mW, before any growth in repair and
hold buffers. The first layout (run d0h-1) drew 47.51 mW at sign-off.

5. Decision
-----------

The starting point met every class with at least 22 ps at the tree stage,
so run d0h-1 takes it to GDS with the 1.25 GHz grade's settings.

Run d0g-start: D0 synthesized and placed at 0.8 ns
===================================================

1. Setup
--------

D0's sources with the grade's IDENT patch were synthesized for a core_clk
period of 800 ps and laid out with D0's settings through placement and the
clock trees (``make d0-1g25-cts`` at commit a30e469, settings file equal to
D0's but for FRP_CORE_PERIOD). The port budgets stay as D0's in ps. The
path classes were read with ``make path-classes`` on the tree stage's
database, at SS, with wires estimated from placement, and D0's final layout
was read on its sign-off extraction for comparison.

Synthesis gave 43,171 cells and 15,017 registers (D0: 43,216 and 15,017)
and met its own estimate of the layout with 1 ps to spare. The tree stage
repaired 70 setup ends and 45 hold ends at SS and FF, inserting 83 hold
buffers.

2. Path groups
--------------

Every class met setup and hold at SS at the tree stage, with no failing
endpoint. The following table gives the worst setup and hold slack by path
group, in ps.

========================  =========  ========  =========================
Group                     Setup SS   Hold SS   D0, final, sign-off SPEF
========================  =========  ========  =========================
core_clk                  +25.7      +23.0     +91.0 setup
rx_clk0 to rx_clk3        +175.6     +28.7     +175.3 setup
========================  =========  ========  =========================

3. Path classes
---------------

The following table gives the worst setup path of each class at SS with
its logic depth (cells after the launch register or port, buffers and
delay cells in brackets), data path delay and wire share, in ps.

===================================  ========  ========  ======  =====  ===========  ==================
Class                                Slack     Depth     Data    Wire   Slack in D0  Limited by
===================================  ========  ========  ======  =====  ===========  ==================
trace_ready into the output queue    +25.7     8 (5)     291.9   4.7%   +121.6       port budget, skew
reader message select                +90.4     14 (1)    656.8   0.2%   +110.8       logic depth
macro outputs into message register  +125.5    5 (2)     575.1   3.2%   +169.6       macro access time
VC tracker pointer update            +135.9    17 (4)    581.3   1.7%   +91.0        logic depth
trace and trigger outputs            +112.3    2 (2)     178.4   4.9%   +180.1       output budget
scan ports                           +98.1     3 (3)     346.5   12.6%  +165.2       port budget
RTL clock gate enables               +119.9    7 (2)     486.7   5.0%   +143.3       gate clock early
inferred clock gate enables          +125.4    9 (3)     556.6   3.2%   +138.8       gate clock early
macro inputs                         +202.5    6 (4)     488.0   24.3%  +264.6       wire to the column
timestamp into its register          +205.9    3 (2)     157.7   0.2%   +291.7       --
lane FIFO crossings into core_clk    +356.7    7 (2)     410.7   1.2%   +452.9       max delay 800 ps
lane FIFO crossings into rx clocks   +602.6    1 (1)     162.9   1.1%   +704.9       max delay 800 ps
===================================  ========  ========  ======  =====  ===========  ==================

The worst end is trace_ready into the output queue. Its budget of 400 ps
is counted from a register whose clock arrives 40.3 ps after the capture
register's, and five of its eight cells are the port buffer and its
delay cells. No class has a wire share above 25%, and only the macro
inputs, which run to the macro column, have one above 13%. No class needs
an RTL change or a placement change at this stage.

4. Clock trees
--------------

The tree builder placed 1,034 buffers on the five clocks, 991 of them on
core_clk (D0: 843 and 800 at the tree stage), with 434 BUFx4 against 85.
core_clk's insertion at the tree stage was 290.8 ps at SS and 176.9 ps at
FF, with a spread of 36.0 ps (D0: 324.1 and 195.5 ps). The rx trees gave
107.5 to 109.8 ps of insertion at SS and 2.4 to 3.3 ps of spread, and the
lane offset stayed within -8.0 and +4.8 ps.

5. Decision
-----------

The starting point met every class with at least 25.7 ps at the tree
stage, so run d0g-1 takes it to GDS unchanged and to the sign-off command.

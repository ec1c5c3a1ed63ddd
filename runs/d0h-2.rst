Runs d0h-2 to d0h-5: the macros' clock ahead of their drivers
==============================================================

1. Setup
--------

Each of the eight macro clock pins hangs on a BUFx16f below its bank's
write or read clock gate, and each gate hangs on a leaf of the register
tree. The macros ask for 50 ps of hold at every input, so every
picosecond by which their clock leads the registers that drive them saves
hold buffers, and the 1.25 GHz grade, whose macros trailed its registers
by 3.6 ps, needed 579 there (design review F2). Four ways of clocking the
macros earlier were tried on run d0h-start's placement, each redoing the
tree stage, and three taken to GDS with the flow's extraction. The tree
builder's result was kept in each, and only the gates' or macros' clock
pins were moved after it. Run d0h-2 used the setting FRP_MACRO_CLOCK_GATE
of commit 97b1fee, runs d0h-3 and d0h-4 versions of the tree stage that
were not committed, and run d0h-5 the setting FRP_MACRO_CLOCK_EARLY of
commit 7bcbdd7 with two levels.

2. Results
----------

The following table gives the macros' clock arrival against the register
mean at SS at the tree stage, the flow's core_clk spread at SS (which
counts the macros' read clocks as sinks), and the hold buffers of the
final layout by class.

==============================  ================  ======  ======  =====  =========  =====
Run, change                     Macros, ps        Spread  Hold    Macro  Register   Ports
==============================  ================  ======  ======  =====  =========  =====
d0h-1, the builder's tree       -21.1 to -7.3     34.1    664     277    160        106
d0h-2, gates drive the macros   +20.6 to +37.2    56.1    980     545    168        143
d0h-3, gates one level up       -51.0 to -34.5    79.5    731     43     404        151
d0h-4, own buffer, one level    -24.6 to -8.0     38.2    --      --     --         --
d0h-5, own buffer, two levels   -64.9 to -48.3    79.6    446     23     194        106
==============================  ================  ======  ======  =====  =========  =====

* d0h-2 removed the buffer below each gate and gave the gates ICGx3 cells.
  A gate is slow into the column's wire, and the macros came 40 ps later,
  which doubled their hold buffers.
* d0h-3 hung the eight gates straight on the net above their leaf. The
  gates' wire down the column slowed that net's other loads by up to
  30 ps, the registers' own spread grew, and register to register hold
  buffers went from 160 to 404.
* d0h-4 gave the gates one BUFx16f of their own, among them, on the net
  above their leaf. That buffer's wire costs what the leaf did, and the
  macros gained 3 ps.
* d0h-5 drove that buffer from two levels up. The macros lead the register
  mean by 48 to 65 ps at SS, their hold buffers fell from 277 to 23, and
  all hold buffers from 664 to 446. The tree's spread of 79.6 ps is the
  macros' read clocks against the latest register. The registers alone
  spread over 11.4 ps below the macros.

3. Decision
-----------

The grade takes d0h-5's tree (FRP_MACRO_CLOCK_EARLY of a BUFx16f two
levels up). It still missed setup on trace_ready's paths after the ECO
(run d0h-6).

Run signoff-2: clean rebuild after chain reordering and lane centring
=====================================================================

1. Setup
--------

A fresh clone of commit 49c81c2, with build/ linked to an empty folder, ran
``make signoff SIGNOFF_FLAGS=--record``. The target rebuilt the design from
synthesis to the GDS, ran ``signoff run signoff/frp.toml -j 8 --record`` in
the modes func and shift at every corner, and then ran ``make own-checks``.
It took 13 min 16 s in all. The locked limits now include the trigger
latency bound of 16 core cycles and the die area of 17,400 um2.

Against run signoff-1 the layout differs in four ways, each in its own
commit:

* The core is a fixed input of the floorplan (7dbbd37). The floorplan and
  placement were byte-identical to those of signoff-1 at that commit.
* The clock tree stage reorders every scan chain leaf by leaf before timing
  repair, and every chain ends on a register that the reset sets (a47c0cb).
* Each lane input has a third delay cell, and the lane port buffers are held
  at their cell (4cb3db3).
* Each macro clock pin hangs one stage higher in its bank's gated tree
  (994dfe9).

2. Verdict
----------

The run ended as follows.

::

    PASS  lock         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  macros       7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  bench        20 of 20 items passed
    PASS  routing      5 of 5 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        8 of 8 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       22 of 22 items passed
    PASS  sdc          27 of 27 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS frp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own-checks: 16 passed, 0 failed

The run's notes are those of signoff-1. Three of them concern open items:

::

    note: not a full proof: 5 of 46369 compare points rest on 20000 random cycles
          (u_vc_tracker.abort_pending[0], u_vc_tracker.abort_pending[1], u_vc_tracker.abort_pending[2] and 2 more)
    note: survivor 18 (all): rtl/frp_vc_tracker.sv:283: bit 25 of 'protocol_errors + {30'd0, protocol_pending}' stuck at 0
    note: the deck ran on 38 of the die's 187 windows; --seed draws others

3. Before and after
-------------------

The following table compares the two runs. Slack, clocks and power come
from the sign-off command's report.json, the lane offsets, clock insertion
and cell counts from the project's own checks on the same build, and the
hold buffers from ``make hold-buffers`` (on the signoff-1 layout rebuilt
from commit 4018948, whose layout equals it).

===================================  =======================  =======================
Figure                               signoff-1 (b11a71b)      signoff-2 (49c81c2)
===================================  =======================  =======================
Placed logic cells                   63,040                   52,754
Cell area, utilization of the core   9,324.3 um2, 71.7%       8,609.2 um2, 67.3%
Hold buffers, all                    10,367                   739
Hold buffers, shift only             9,824                    220
Hold buffers, macro inputs           344                      317
Hold buffers, lane crossings         40                       36
Hold buffers, reset synchronizers    7                        5
Hold buffers, ports                  92                       114
Hold buffers, register to register   60                       47
Setup slack func, SS / TT / FF       112.2 / 210.1 / 214.7    101.8 / 196.9 / 203.4
Hold slack func, SS / TT / FF        18.9 / 12.0 / 6.3        22.1 / 14.9 / 9.4
Setup slack shift, SS / TT / FF      5,621.0 / 5,727.6 /      5,598.2 / 5,720.7 /
                                     5,785.5                  5,780.2
Hold slack shift, SS / TT / FF       18.9 / 11.7 / 6.3        22.1 / 14.9 / 9.4
core_clk skew, insertion at SS       29.0, 290.2 ps           29.1, 308.2 ps
core_clk skew, insertion at FF       16.0, 170.7 ps           19.4, 177.1 ps
rx_clk insertion at SS, worst lane   107.8 ps                 108.7 ps
scan_clk skew, insertion at SS       39.4, 359.3 ps           44.2, 388.0 ps
Sign-off clock skew, port skew       32.8, 17.3 ps            38.2, 24.3 ps
Power on the workload                51.64 mW                 51.19 mW
Clock power                          5.17 mW                  4.68 mW
Static IR drop                       12.25 mV (1.75%)         12.22 mV (1.75%)
Wire, vias                           378,302 um, 612,988      393,747 um, 577,934
SLVT share                           1.24%                    1.73%
Line and branch coverage             99.5%, 99.4%             100%, 100%
DRC windows checked, judged markers  38 of 187, 0             163 of 187, 0
===================================  =======================  =======================

The lane offsets of the lane offset script, in ps, are given in the
following table (minimum to maximum, on extracted parasitics).

======  =================  =================  =================  =================
Lane    SS signoff-1       SS signoff-2       FF signoff-1       FF signoff-2
======  =================  =================  =================  =================
0       -45.8 to +6.7      -22.9 to +25.2     -30.3 to -6.0      -14.7 to +6.0
1       -46.5 to +7.4      -25.3 to +23.9     -30.5 to -6.1      -16.0 to +5.1
2       -46.4 to +7.3      -23.4 to +24.9     -30.5 to -5.9      -15.5 to +5.9
3       -44.4 to +6.8      -24.2 to +26.1     -29.4 to -6.1      -15.7 to +6.1
======  =================  =================  =================  =================

The worse side of every lane keeps at least 33.9 ps to the specification's
60 ps, with a capture clock spread of 3.3 ps at most.

4. Causes and fixes
-------------------

**Scan chains.** The chains were ordered by location at placement, before
any tree existed, so that 4,952 links joined flops on different branches of
the core_clk tree and shift hold repair padded them. Reordered leaf by
leaf after the tree, a link runs inside one leaf or between neighbouring
leaves. Shift-only hold buffers fell from 9,824 to 220, and the design
holds 10,286 fewer cells and 715 um2 less cell area. Each chain now ends on a reset register,
and the four-state check requires every scan_out to be known from reset on.
That check fails on the signoff-1 netlist (scan_out[7] unknown for 753
cycles) and passes on this one.

The lane chains' scan clock delay was balanced to the core's mean arrival
in shift. With the new tree that left the lane capture flops later than
the tester's input timing and missed shift hold at their D pins by 10 ps
at FF, which the ECO may not pad because those nets are matched to their
clocks. The lane scan clock now leads the core by 15 ps at SS, and the last
buffer of its delay chain is sized to that target.

**Lane windows.** The lightly loaded BUFx2 delay cells were faster than
the loaded clock stages, and repair gave the port buffers mixed sizes and
Vt. A BUFx4 at each capture flop and port buffers held at BUFx4 LVT centre
the windows at SS. The data cells slow about 1.85 times from FF to SS and
the clock stages 1.7 times, so FF sits about 5 ps early.

**Functional hold buffers.** The classes and their causes are as follows.

* Macro inputs (317): the typical-only macro view asks for 50 ps of hold at
  every input, and the bank's gated tree clocked the macros after most
  registers. The macro clock pins now hang on the root buffer below each
  gate, one stage earlier (396 to 317 on the same placement). Removing that
  root as well, with a larger gate, slowed the register tree by 40 ps at SS
  and was not kept.
* Ports (114): timestamp[] and trace_ready have a minimum input delay of 0
  from the mean register arrival, as the port budgets specify, and the
  registers behind them hang on leaves later than the mean.
* Lane crossings (36): these are repaired in the shift round only, where
  the lane registers clock 15 ps ahead of the core and the shift
  constraints keep the hold checks of the synchronizers' first stages.
* Reset synchronizers (5): the tester's minimum input delay of 0 in shift.
* Register to register (47): most were inserted on placement parasitics
  and have margin at sign-off; they were left in place.

The ports, crossings and reset classes follow from the constraints, which
were not weakened to remove them.

**DRC windows.** The drc check with ``--seed`` 2 to 19, each in its own
output folder, drew 38 windows each. Their window clips, located by
scripts/drc_windows.py at the centre of their via shapes on an 11 by 17 grid
of the die, cover 163 of the 187 windows together with the default draw
(runs/signoff-2-drc-windows.txt lists each draw's windows). Every draw
passed with no judged marker; the stock markers per draw ranged from 26,232
to 29,839. Of the 24 windows never drawn, 22 lie on the macro column
(columns 2 to 4, rows 1 to 14), and c0r6 and c10r1 on cells.

5. Not done
-----------

* The five abort_pending compare points still rest on random cycles in the
  rtl check. Synthesis builds the 32-bit count of open VCs as a full-adder
  tree that shares no internal signal with the one that the check builds
  from the RTL, so its solver cannot relate them. The project's
  equivalence check proves the whole netlist equal to the RTL, with open
  compare points 0, but the sign-off check takes no outside proof.
  Three attempts missed the target: the synthesis options for registers and
  provable structure gave a byte-identical netlist, the [[retimed]] entry
  applies to moved registers and not to undecided points, and an RTL copy
  that counts in a balanced tree of kept partial sums (kept in the netlist,
  56.16% utilization) still left the same five points on random cycles.
  The RTL was left as frozen.
* Bit 25 of the protocol error counter remains a surviving mutant. The
  counter is read only and needs 33,554,401 flits.
* 24 of the 187 DRC windows have not been drawn, 22 of them on the macro
  column.
* Port skew rose from 17.3 to 24.3 ps against a limit of 30 ps.

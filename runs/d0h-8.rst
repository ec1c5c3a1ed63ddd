Run d0h-8: the 1.4 GHz grade's macros within the skew limit
===========================================================

1. Cause
--------

The own clock report now counts the 16 macro clock pins among core_clk's
sinks. On run d0h-7's layout (release 1.9) it read 91.1 ps of skew at SS
on the sign-off extraction, against the limit of 80 ps. The registers
arrive at 266.1 to 312.9 ps, and the bank clock gates, which hang on a
BUFx16f of their own two tree levels up (FRP_MACRO_CLOCK_EARLY), clock
the macros 60.8 to 71.0 ps ahead of the register mean. With the
registers' own spread, the macros' lead may be at most about 60 ps.

2. Setup
--------

Four layouts of the grade were built from the files of commit c55d929,
with the tree stage that commit 92f9610 commits and one tree setting
changed in a copy of flow/frp_d0_1g4.mk,
each in a folder of its own (build/frp_h8a to build/frp_h8d), from
synthesis to GDS in about 100 s. Layouts a, b and d keep the gates' own
buffer two levels up and put buffers ahead of it with the new setting
FRP_MACRO_CLOCK_DELAY (flow/cts.tcl), which sets the lead finer than a
tree level. Layout c hangs the gates' own buffer one level up, as run
d0h-4 did at the tree stage alone.

3. Results
----------

The following table gives each layout on the flow's extraction, read with
the own clock report and a one-corner timing session: the macros' clock
against the register mean at SS, the skew over every core_clk sink, and
the hold buffers of the final DEF (cells named hold*).

===================  ==============  =======  =======  ========  =======  ==========
Layout               Macros, ps      Skew SS  Skew FF  Setup SS  Hold FF  Hold cells
===================  ==============  =======  =======  ========  =======  ==========
d0h-7 (release 1.9)  -72.2 to -62.0  92.8     56.3     +16.5     +10.1    434
a, one BUFx4f        -52.9 to -42.7  73.9     44.3     +36.4     +10.4    521
b, two BUFx4f        -35.2 to -24.8  56.0     34.8     +28.4     +9.9     724
c, one level up      not routed      --       --       --        --       --
d, one BUFx2         -46.2 to -35.9  67.0     41.6     +14.2     +10.2    580
===================  ==============  =======  =======  ========  =======  ==========

* Each buffer ahead of the gates' own buffer delays the macros by about
  19 ps (BUFx4f) or 26 ps (BUFx2), and every picosecond of lead given up
  costs hold buffers at the macro inputs, which ask for 50 ps of hold.
* Layout c failed in the routing stage. The router stopped with 239
  violations after five rounds, when their count no longer fell, and the
  extraction refused the layout for 99 shorts. Its tree stage equals run d0h-4's (tree DEF
  f7e2ab98d10c).
* Layout a meets the limit by 6.1 ps on the flow's extraction, and layout
  b gives 24 ps of margin for 144 more hold cells than d.

4. Decision and sign-off
------------------------

The grade takes layout d (FRP_MACRO_CLOCK_DELAY := BUFx2_ASAP7_75t_L 1),
which keeps more than 10 ps of margin on the limit with the fewest hold
buffers of the two that do. Built in build/frp_d0_1g4 from the committed
settings, it gave layout d's final DEF again (SHA-256 481225124f95). Its
first sign-off run, on the working tree that commit 92f9610 committed,
passed every check but record, whose figures of the
constraints had changed (16 exceptions against 14, with the lane FIFO
pointers' new bounds), with setup +14.5 ps at SS, hold +10.2 ps at FF and
47.515 mW, in 10 min 33 s beside other runs. The own checks on its
extraction give the following figures.

.. code-block:: text

   func   ss     core_clk   13805    246.0    291.1         311.7     65.7        80.0            350.0  pass
   # core_clk: 13789 registers 266.1 to 311.7 ps (mean 291.1), 16 macro clock pins 246.0 to 256.5 ps (-45.2 to -34.6 against the register mean)
   func   ff     core_clk   13805    144.1    172.7         184.9     40.8        80.0            350.0  pass

The hold buffers rose from 436 to 582, 141 of them at the macro pins
against 23 (hold_buffers.rpt). Sign-off's worst setup paths start at
trace_ready, on its port budget as before, and the lane FIFO pointers keep
112 ps or more of their 350 ps bound at SS.

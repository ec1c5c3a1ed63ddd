Run lp-1: inferred gates of one drive
=====================================

1. Setup
--------

The first build of the revision synthesized release 1.1's patched RTL with
a clock gate (ICGx1_ASAP7_75t_L, the cell of the RTL's own gates) for every
enable group of four registers or more, and laid it out in build/frp_lp
with release 1.0's settings and release 1.1's pins. Synthesis put in 513
gates for 3,103 registers and left 184 bits in small sets and 162 with a
late or untimed enable ungated. The scan stage tied the test enable of the
513 gates to scan_en. The command ran slack, clocks, electrical, power and
ir on the routed layout:

::

    signoff run signoff/frp_lp.toml --only power,ir,slack,clocks,electrical \
        --out build/signoff/frp-lp.run1

All five checks passed.

2. Result
---------

The following table gives the sign-off figures against release 1.1's.

==========================  ===========  ======
Figure                      Release 1.1  lp-1
==========================  ===========  ======
Power, mW                   51.21        48.84
Clock network, mW           4.68         5.43
Sequential, mW              11.90        8.74
Combinational, mW           3.49         3.54
Setup slack, ps             +101.3       +119.4
Hold slack, ps              +9.7         +7.9
IR drop, %                  1.75         1.98
Clock tree buffers          878          1,757
Hold buffers                739          1,503
core_clk insertion SS, ps   308.2        329.7
==========================  ===========  ======

The gated registers fell from 4.38 to 1.24 mW, but the clock network rose
by 0.75 mW, of which 0.39 mW were the gates themselves. The path class
script gave the inferred gate enables +176.0 ps of setup and +131.8 ps of
hold at SS, on the flow's extraction:

::

    inferred clock gate enables   176.0   0.0   0   131.8   0.0   0
    clockgate$_68/ENA (ICGx1_ASAP7_75t_L) 1086.2  910.2  176.0 (MET)

3. Diagnosis
------------

The power fell by 2.36 mW against the 3.01 mW that the goal asks. The tree
builder made 1,757 buffers where release 1.1 has 878, with 1,277 leaves of
five to eight sinks. An ICGx1 clock pin is 2.27 fF, some five flop clock
pins, and each gate drives at most seven registers, so the builder filled
its leaves by load with few sinks. The hold buffers doubled. A gate of
twice the drive for wider groups, and power recovery after routing, were
tried next, each on its own (run lp-2).

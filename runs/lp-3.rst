Run lp-3: scan chains in clock tree order
=========================================

1. Setup
--------

Run lp-2a left 865 hold buffers, 358 of them on shift paths alone, where
release 1.1 has 739 and 220. Run 1g25-hold found the cause on the grade:
the restitch after the tree chains each domain leaf by leaf, with the
leaves in a serpentine by place, so that many links join leaves whose
branches part near the root and carry most of the tree's skew. Run lp-3
repeats lp-2a (ICGx2 gates) with the leaves chained in the order of a
depth-first walk of the tree (FRP_CHAIN_ORDER = tree), in which the clock
gates are cells of the walk, in build/frp_lp3.

2. Result
---------

The following table gives the hold buffer classes of the own report and
the sign-off power.

================================  =======  =======
Figure                            lp-2a    lp-3
================================  =======  =======
Hold buffers                      865      493
Shift only                        358      32
Functional, macro pins            241      210
Functional, ports                 101      113
Functional, register to register  110      104
Power, mW                         47.76    47.73
Hold buffer power, mW             0.218    0.204
core_clk insertion SS, ps         366.7    369.0
================================  =======  =======

The tree order took 326 shift-only buffers out, and the scan links' extra
wire cost nothing that the power check could tell. The insertion stays over
its limit, since the order does not touch the tree.

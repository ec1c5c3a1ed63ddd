Run lp-4: the tree's insertion with ICGx2 gates
===============================================

1. Setup
--------

With ICGx2 gates the tree builder balanced the core_clk tree to 366.7 ps at
the latest register at SS (run lp-2a), against the limit of 350 ps. Its own
report gave a latency of 338.7 to 362.4 ps and 758 leaf buffers of 12 to 18
sinks. Two settings of the builder were tried, each on its own, on run
lp-3's settings (ICGx2, chains in tree order):

====  ==========================  ====================================
Run   Folder                      Change
====  ==========================  ====================================
4a    build/frp_lp4a              skew aim of 30 ps for 15
                                  (FRP_CTS_MAX_SKEW)
4b    build/frp_lp4b              slew aim of 70 ps for 60
                                  (FRP_CTS_MAX_SLEW)
====  ==========================  ====================================

2. Result
---------

The following table gives the tree, from the builder's log and the own
clock report at SS, and the sign-off power.

===========================  ======  ======  ======
Figure                       lp-3    4a      4b
===========================  ======  ======  ======
Clock tree buffers           925     925     1,706
Leaf buffers                 758     758     1,301
Builder latency min, ps      338.7   338.7   271.0
Builder latency max, ps      362.4   362.4   297.8
Largest slew at a flop, ps   59.6    59.6    68.4
core_clk insertion SS, ps    369.0   366.0   314.9
core_clk skew SS, ps         35.4    32.1    35.8
Hold buffers                 493     --      674
Power, mW                    47.73   --      47.79
===========================  ======  ======  ======

The skew aim left the tree as it was. The builder's tree had 23.7 ps of
skew in both runs, which it reported as passing either aim. The slew aim of 70 ps let the builder drive the
leaves with more, smaller stages and took the insertion down by 54 ps, for
0.06 mW and 181 more hold buffers. At that aim the builder also put a
middle level of three buffers under lane 2's root, which the lane step
after the builder removed, and the rx insertion stayed at 106.5 to 107.6
ps at SS.

3. Decision
-----------

The revision takes the slew aim of 70 ps (FRP_CTS_MAX_SLEW), which keeps
every register clock pin under 70 ps at SS. Its build is run lp-5.

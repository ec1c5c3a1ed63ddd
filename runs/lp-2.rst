Run lp-2: gate drive and power recovery, each on its own
========================================================

1. Setup
--------

Three builds changed one setting each against run lp-1, in folders of
their own, with the same RTL, pins and layout settings:

====  ==========================  ====================================
Run   Folder                      Change
====  ==========================  ====================================
2a    build/frp_lp2a              gate cell ICGx2_ASAP7_75t_L
2b    build/frp_lp2b              power recovery on 100% of the paths
                                  with slack, margin 20 ps
2c    build/frp_lp2c              gate cell ICGx3_ASAP7_75t_L
====  ==========================  ====================================

Power recovery (FRP_POWER_RECOVERY) runs in the functional ECO round on the
router's extraction: the setup slack above 20 ps is given back as smaller
cells and slower Vts, and the ECO's setup and hold repair and routing
follow. The command ran power, ir, slack and clocks on 2a and 2b, and the
own clock report ran on all three.

2. Result
---------

The following table gives the figures, power from the sign-off command and
insertion from the own clock report at SS.

==========================  ======  ======  ======  ======
Figure                      lp-1    2a      2b      2c
==========================  ======  ======  ======  ======
Gates                       513     309     513     298
Gated registers             3,103   3,175   3,103   3,175
Power, mW                   48.84   47.76   48.82   not run
Clock network, mW           5.43    4.41    5.43    not run
Hold buffers                1,503   865     1,508   not run
Setup slack SS, ps          +119.4  +46.2   +28.4   not run
Hold slack, ps              +7.9    +9.4    +5.8    not run
IR drop, %                  1.98    1.69    1.98    not run
Clock tree buffers          1,757   925     1,757   1,754
core_clk insertion SS, ps   329.7   366.7   327.4   378.3
core_clk skew SS, ps        33.1    32.6    31.9    37.5
==========================  ======  ======  ======  ======

ICGx2 drives ten registers, so 309 gates stood for 513 and the tree builder
needed 925 buffers for 1,757, with leaves of 12 to 18 sinks. The clock
network drew 1.02 mW less and the whole block 1.08 mW less. But the
builder balanced the whole core_clk tree later, to 366.7 ps at the latest
register against the limit of 350 ps. The latest register,
u_core_reset_sync.stage2_q, sat behind a BUFx4 high in the tree with a slew
of 98.6 ps, which the builder had put in for delay:

::

    3  28.8  98.6  76.7  147.8 ^ clkbuf_2_0_0__15529_/Y (BUFx4_ASAP7_75t_L)
   16  13.4  32.4  33.7  353.0 ^ clkbuf_leaf_134__15529_/Y (BUFx6f_ASAP7_75t_L)
             32.5   1.2  354.2 ^ u_core_reset_sync.stage2_q$_DFF_P_/CLK

ICGx3 gave 298 gates, 1,754 tree buffers and 378.3 ps, so the larger
cells were not pursued.
Power recovery resized or swapped 2,027 cells and gave 0.03 mW for 91 ps
of setup slack. The cells' leakage is only 0.06 mW at TT (run lp-start),
and the combinational power fell by 0.07 mW. It is left off.

3. Decision
-----------

ICGx2 is kept for its 1.1 mW, and the insertion is taken up with the tree's
settings in run lp-4. Run 2a's shift hold buffers (358 of 865) were taken
up first, in run lp-3.

Run lp-start: release 1.1's power on its workload
=================================================

1. Setup
--------

Release 1.1's final layout (build/frp_eco1, final DEF SHA-256 90b19f17...)
draws 51.21 mW on its workload in the sign-off command's power check, of
which 31.14 mW are the macros' (their typical Liberty view and 2.5 mW each
from the configuration). The figures below come from that check's instance
table, from the sign-off run of make signoff at commit 0746466, split by
scripts/power_breakdown.py:

::

    make power-report BUILD=build/frp_eco1 SIGNOFF_NAME=frp-eco1 \
        POWER_GROUPS=build/frp_lp_probe/synth/registers.tsv

Release 1.1's netlist has no enable nets to sample, so the enable groups and
their enable shares come from a probe: the same RTL synthesized with a clock
gate for every enable group that synthesis finds (ICGx1, groups from one
register), laid out with release 1.0's settings in build/frp_lp_probe and
run through the power check:

::

    make lp-gds LP_BUILD=build/frp_lp_probe LAYOUT_BUILDS=build/frp_lp_probe \
        FRP_CLOCK_GATE_MIN_BITS=1 FRP_CLOCK_GATE_CELL=ICGx1_ASAP7_75t_L \
        FRP_CTS_MAX_SLEW=60 FRP_CHAIN_ORDER=bands
    signoff run signoff/frp_lp.toml -D layout=build/frp_lp_probe --only power \
        --out build/signoff/frp-lp.probe

The share of cycles in which a group's enable is high is the static
probability of its gate's ENA pin on the workload. The probe drew 48.43 mW.
Both reports are kept in runs/lp-start-power.txt, the probe's with each of
its 540 enable groups, its width, enable share and power.

2. Power by unit
----------------

The following table gives release 1.1's power by unit, in mW. Cells that
synthesis leaves unnamed count to the unit of the registers that they feed.
The clock network (muxes, tree buffers and the RTL's 140 gates) and the hold
buffers are counted apart. The macros' row holds their Liberty power only;
the configuration's 20.0 mW come on top.

=================  =======  ========  =========  =======  =======
Unit               Cells    Internal  Switching  Leakage  Total
=================  =======  ========  =========  =======  =======
Lane receivers     3,414    1.941     0.351      0.004    2.296
Align              3,606    1.551     0.386      0.003    1.939
VC tracker         6,167    2.195     0.283      0.007    2.485
Reader             2,223    1.030     0.627      0.002    1.659
Decoder            238      0.150     0.041      0.000    0.191
Filters            18,785   0.971     0.323      0.025    1.320
Trace packer       3,289    1.631     0.147      0.003    1.781
Completion queue   5,068    2.084     0.173      0.005    2.262
Buffer banks       702      0.036     0.612      0.000    0.648
Configuration      7,098    0.441     0.081      0.004    0.527
Other logic        369      0.010     0.023      0.000    0.033
Macros             8        10.039    0.067      1.031    11.137
Clock network      1,080    1.533     3.143      0.005    4.681
Hold buffers       739      0.079     0.170      0.000    0.249
Total                                                     31.209
=================  =======  ========  =========  =======  =======

3. Power by kind
----------------

The following table gives the same power by kind, in mW. Enable registers
are those that the probe gates. Tree stages count from the clock muxes.

=========================================  =======  =======
Kind                                       Cells    Total
=========================================  =======  =======
Registers behind the RTL's gates           7,524    0.747
Enable registers (540 groups)              3,167    4.460
Free-running registers, core_clk           3,097    4.939
Free-running registers, lane clocks        1,228    1.752
Clock muxes                                10       0.015
Scan clock buffers ahead of the muxes      6        0.003
Tree stages 1 to 5                         140      1.647
Tree stage 6 (leaves of the free tree)     303      2.769
Tree stages 7 and 8 (behind RTL gates)     481      0.174
RTL clock gates                            140      0.073
Combinational logic and data buffers       35,943   3.243
Hold buffers                               739      0.249
Macros (Liberty)                           8        11.137
=========================================  =======  =======

Leakage at TT is 0.058 mW in all cells (0.048 mW LVT, 0.002 mW RVT, 0.008
mW SLVT) and 1.031 mW in the macros, so leakage recovery has at most some
0.05 mW to give.

4. Enable groups
----------------

The following table gives the probe's enable groups by unit: their
registers, the mean share of cycles with the enable high, and their power
in mW, ungated in release 1.1 and gated in the probe with the gates' own
power.

=================  ======  =========  ======  ========  =====  =====
Unit               Groups  Registers  Enable  Ungated   Gated  Gates
=================  ======  =========  ======  ========  =====  =====
VC tracker         128     576        0.018   0.763     0.107  0.070
Reader             80      531        0.421   0.945     0.584  0.156
Trace packer       74      512        0.090   0.725     0.118  0.065
Completion queue   258     1,548      0.003   2.026     0.467  0.122
=================  ======  =========  ======  ========  =====  =====

By width, the 32 groups of two or three registers (96 bits, enable share
0.028) drew 0.131 mW ungated and 0.051 mW gated, and the 508 groups of four
to seven (3,071 bits, share 0.092) drew 4.329 mW and 1.639 mW. Synthesis
found no group of one register that paid for a gate, and no wider group
than seven behind an ICGx1, whose drive ends there. The deskew queues and
the lane FIFO words keep their multiplexers, because their paths carry the
crossing bounds (162 bits with a late or untimed enable in the synthesis
log), and the VC tracker's drop counters count every cycle.

5. Gate width
-------------

An inferred gate drew 0.76 uW in the probe (0.413 mW for 540 gates), and
its clock pin (2.27 fF against 0.49 fF for a scan flop's) loads its tree
stage by another 1.25 uW at 0.7 V and 1.125 GHz, some 2.0 uW in all. A
gated register saves 1.0 uW of its own (1.41 against 0.41 uW) and 0.25 uW
of its clock pin's load, at the mean enable share of 9%. A gate pays from
two registers on (2.5 against 2.0 uW), so the revision gates enable groups
of two or more (FRP_CLOCK_GATE_MIN_BITS = 2).

The goal asks for 3.01 mW of the 20.07 mW outside the macros. The enable
registers hold 4.46 mW, of which the probe saved 3.18 mW in the registers
against 0.41 mW in its gates and 0.10 mW more in its tree. It drew 2.78 mW
less in all, 0.23 mW short of the goal. The rest must come from the tree
(4.68 mW), since the hold buffers (0.25 mW) and the cells' leakage (0.06
mW) hold too little.

6. Not checked
--------------

The enable shares are the probe's, on the testbench's workload, which runs
at the full link rate with 32 VCs interleaved. A slice that idles more
would gain more from every gate. Glitch power is left out, since the
activity comes from a run without cell delays.

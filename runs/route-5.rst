Run route-5: ECO in both modes
==============================

1. Setup
--------

The netlist was that of run place-5 (SHA-256 begins 95b68c4ed75b), built by
``make gds`` from the synthesized netlist with the floorplan copy of runs
route-2 to route-4. Two changes followed run route-4: design rules are
repaired with scan_en freed, and the ECO stage runs a functional round and
then a shift round. The whole build took 3 min 40 s on 8 threads.

2. Result
---------

The following table gives the figures of each stage. Slack is at SS for
setup and at FF for hold.

=================  ============  ============  ============  ==========  ============
Stage              Run time      Setup ps      Hold ps       Router      Design area
=================  ============  ============  ============  ==========  ============
Clock tree         38 s          57.3          4.5           -           11,439 um2
Route (extracted)  34 s          102.0         1.3           0           11,514 um2
ECO, functional    29 s          102.0         6.7           0           -
ECO, shift         21 s          -             6.7           0           11,654 um2
=================  ============  ============  ============  ==========  ============

The ECO rounds reported these lines.

::

    mode func ... ends under 0 ps of setup or 2 ps of hold slack before the ECO: 1
      ff  min        1.3  gen_filter[1].u_filter.gen_message_word[2].match_value[20]$_SDFF_PP0_/SI
    mode shift ... ends under 0 ps of setup or 2 ps of hold slack before the ECO: 18
      ss  min      -41.3  u_core_reset_sync.stage1_q$_DFF_P_/D
      ff  min      -12.0  u_link_reset_sync.stage1_q$_DFF_P_/D
      ff  min      -10.8  gen_lane[2].u_lane_rx.u_write_pointer_sync.stage1_q[3]$_DFF_P_/D
    ends under 0 ps of setup or 2 ps of hold slack after the ECO: 0

The following table gives the clock trees on extracted parasitics after
routing, in ps. Offsets are of the port registers' mean arrivals from the
mean of core_clk, and of lane data less lane clock at the capture flops.

==========================  ==============  ==============
Figure                      SS              FF
==========================  ==============  ==============
core_clk insertion          290.2           170.7
core_clk spread             26.5            14.8
rx insertion, worst lane    107.8           62.9
rx spread, worst lane       2.8             2.5
Port registers              -6.4 to 0.8     -1.6 to 2.7
Macro clock pins            -11.1 to 3.0    -7.0 to 1.8
Lane data offset            -30.1 to -21.7  -23.6 to -18.5
==========================  ==============  ==============

The project's own checks passed on the ECO database: the lane offset at SS
(-46.5 to 7.4 ps) and FF (-30.5 to -5.9 ps), and the clock report (core_clk
skew 29.0 ps and insertion 290.2 ps at SS, scan_clk skew 39.4 ps in shift
at SS).
The final design holds 63,048 cells and macros, 2,887 of them SLVT.

Correction: the 2,887 counted the 2,105 SLVT fill cells too, and the 63,040 logic cells hold 782 SLVT cells (1.24%).

3. Note
-------

A first pass of the shift round padded the lane input paths against hold in
shift, which moved the largest lane offset at SS from -5 to 30 ps. The
shift round now leaves the nets from the lane pins to the capture flops as
they are, since they carry nothing in shift and passed its hold check
without them (run route-4).

4. Sign-off
-----------

``signoff run --only slack,clocks,electrical`` passed every item,
``signoff run --only routing,antenna`` passed the routing check, with the
antenna check not applicable, and ``signoff run --only drc,lvs`` passed both
checks on the GDS.

::

    PASS  electrical   13 of 13 items passed, 434 s
    PASS  slack        36 of 36 items passed, 436 s
    PASS  clocks       22 of 22 items passed, 1016 s
    figures: period_ns=0.8889 setup_slack_ns=0.11222 hold_slack_ns=0.006309
    N/A   antenna      the kit has no antenna rules
    PASS  routing      5 of 5 items passed, 446 s
    PASS  lvs          7 of 7 items passed, 204 s
    PASS  drc          3 of 3 items passed, 858 s
          note: the deck ran on 38 of the die's 187 windows; --seed draws others
          note: 29151 markers lie in 13 rules that stock blocks break too, and are not judged

The sign-off figures were 32.8 ps of clock skew, 315 ps of clock latency,
17.3 ps of port skew and 38.9 ps of clock slew. Paths that touch the
register-file macros rest on its typical-only view and are estimates.

5. Not checked
--------------

Power, IR drop and every sign-off check not named above were not run on
this layout. DRC covered 38 of the 187 windows of the die. The register-file
macros are black boxes in DRC and LVS.

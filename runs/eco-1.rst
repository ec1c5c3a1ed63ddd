ECO 1: held trigger pulses on the routed release 1.0 layout
===========================================================

1. Change
---------

The cross-trigger matrix samples each trigger line at half the core rate in
its low-power state, so a pulse of one core cycle can fall between two of
its samples. ECO 1 holds each line for the cycle after every raise:
trigger[i] is high in cycle c when release 1.0 raises it in c or in c-1,
and the rising edge keeps its cycle. The RTL change is
``eco/eco1_rtl.patch``, a hold register per line in the trace packer, and
the testbench change is ``eco/eco1_tb.patch``. make applies both to a copy
of the sources under build/frp_eco1/source, and rtl/ and tb/ stay those of
release 1.0.

The change is made on the routed release 1.0 database
(build/frp/final/frp.odb) with its extraction (build/frp/eco/frp_eco.spef)
by ``eco/eco1.tcl`` and ``eco/eco1_shift.tcl``, and the flow's final stage
writes its GDS. The release 1.0 database is rebuilt by make from the
frozen sources, and its final DEF is byte-identical to that of run
signoff-2.

2. Netlist edit or copied cones
-------------------------------

The patched RTL synthesized again has 46,053 cells against 45,853 for
release 1.0. Synthesis is not local, so the two netlists share no gate
names, and only the fan-in cones of the trigger and hold registers could be
copied. Those cones hold 34 cells in the new netlist against 18 in release
1.0 (8 AND4, 8 AOI31 and two buffers in both), so copying them would add 8
hold registers, 8 INVxp33 and 8 OAI21xp33, 24 cells. The netlist edit adds
the same count, 8 hold registers (SDFHx1), 8 NOR2x1 and 8 OR2x2, and was
taken because it needs no mapping of the new netlist's nets onto the
database and uses only drive strengths that the flow's repairs may use
(its don't-use list bars the xp33 cells).

Each trigger port is traced back through its port buffer and inverter to
its register, and the register's D net, driven by an AOI31 whose B input is
the active-high synchronized core reset, is the next value of the line in
true polarity. The hold register loads that net, the NOR2 forms
~reset & hold from the reset and the hold register's QN, and the OR2 joins
it to the old D net in front of the trigger register:

::

    trigger[0]  register u_trace_packer.trigger\[0\]$_SDFF_PP0_  D _016094_  reset net4422
    clock leaves below u_core_clock_mux.u_select_gate: 186
    trigger[0]  hold u_trace_packer.trigger_hold\[0\]$_SDFF_PP0_, scan u_trace_packer.trigger\[0\]$_SDFF_PP0_ -> hold -> u_trace_packer.buffer\[0\]\[148\]$_DFFE_PP_
    clock  u_trace_packer.trigger_hold\[0\]$_SDFF_PP0_ leaf clkbuf_leaf_174__015521_ at 102222 76680, 3.7 um away

The hold registers take the names that synthesis gives the patched RTL, so
both equivalence checks match them. Each follows its trigger register in
that register's scan chain, so chain 11 grows from 862 to 867 stages and
chain 12 from 861 to 864, within 0.7% of the shortest, and every chain
still ends on the reset register that ended it. The ECO writes its own
chain listing. Each hold register hangs on the nearest leaf buffer below the
core clock mux, 1.8 to 4.3 um away.

3. Placement, repair and routing
--------------------------------

The 24 cells were placed by the detailed placer with every release cell
locked. The rows beside the trigger registers are full, so four cells
moved over 12 rows, the farthest 11.1 um (DPL-9537):

::

    [WARNING DPL-9537] On the routed layout 4 cell(s) moved over 12 rows, u_trace_packer.trigger_hold\[7\]$_SDFF_PP0_ by 11.1 um, since no place was free nearer.

The repair step looks only at paths through the 48 touched nets (the 24
new nets, the 8 old D nets and the 8 QN nets, the two reset nets, the two
scan enable nets and the four clock leaves): setup at 0 and hold within 2
ps at SS and FF, with scan_en freed in the functional pass and with
scan_clk in the shift pass. Both found no failing path, so no cell was
added or resized by repair:

::

    round 1, paths through the touched nets that fail: 0
    cells added: 24, nets touched: 48
    paths through the touched nets that fail in shift: 0
    paths through the touched nets that fail in shift, extracted: 0

The repair was seen to act in a trial with a hold margin of 45 ps
(FRP_ECO1_HOLD_MARGIN): 51 paths failed, 72 delay cells went in over three
rounds and were legalized and routed, and 14 paths stayed under the trial
margin. That trial was not kept.

The touched nets lost their wires and were routed again incrementally, with
0 router violations after two passes and no antenna violation. The router
also rerouted four neighbouring nets, so the sign-off frozen check counts
52 nets rerouted: the 48 touched ones and _012805_, _013340_, _046300_ and
net4867. Fill was placed again in the gaps, and the sign-off command does
not compare fill.

4. Results
----------

The layout is that of run release-1.1. The following table compares it with
release 1.0. Slack is the sign-off command's worst per check, mode and
corner on its own extraction, and the trigger paths are the ECO stage's
on extracted parasitics.

============================================ ================= =================
Figure                                       Release 1.0       ECO 1
============================================ ================= =================
Cells added, removed, resized, moved         --                24, 0, 0, 0
Nets rerouted                                --                52
Placed cells, cell area                      52,754, 8,609.2   52,778, 8,613.5
Setup, func, SS / TT / FF (ps)               101.8 / 196.9 /   101.3 / 196.9 /
                                             203.4             203.4
Hold, func, SS / TT / FF (ps)                22.1 / 14.9 /     22.1 / 14.9 /
                                             9.4               9.7
Output setup, func, SS / TT / FF (ps)        196.0 / 285.6 /   197.8 / 283.3 /
                                             315.6             310.6
Output hold, func, SS / TT / FF (ps)         102.6 / 66.6 /    104.4 / 66.7 /
                                             44.5              44.3
Setup, shift, SS / TT / FF (ps)              5598.2 / 5720.7   5599.4 / 5720.7
                                             / 5780.2          / 5780.5
Hold, shift, SS / TT / FF (ps)               22.1 / 14.9 /     22.1 / 14.9 /
                                             9.4               9.7
Trigger register D, setup SS, worst (ps)     416.8             303.5
Trigger register D, hold FF, worst (ps)      24.9              37.7
Hold register D, setup SS / hold FF (ps)     --                353.1 / 28.0
trigger pins, setup SS / hold FF, worst (ps) 217.8 / 36.1      206.1 / 38.2
Port skew core_clk, SS / FF (ps, limit 44.4) 6.40 / 6.35       6.39 / 6.34
Port skew scan_clk, SS (ps, limit 500)       24.27             24.29
Power on the workload (mW)                   51.19             51.21
IR drop VDD / VSS                            1.75% / 1.63%     1.75% / 1.63%
Lane offsets SS, worst low / high (ps)       -25.3 / +26.1     -25.3 / +26.1
Lane offsets FF, worst low / high (ps)       -16.0 / +6.1      -16.0 / +6.1
DRC windows, judged markers                  163 of 187, 0     103 of 187, 0
============================================ ================= =================

The trigger pins lose 2.4 to 18.3 ps of setup at SS, because each
trigger register's QN now also drives its hold register's scan input and
was routed again. trigger[7] loses most, since its hold register found a
place only 11.1 um away. The worst output setup at FF moved from trigger[1] to
trigger[7] (315.6 to 310.6 ps). The functional setup at SS lost 0.5 ps on
a path from trace_ready that no edit touches; the extraction of one of the
rerouted neighbours is the likely cause. The hold at FF rose by 0.3 ps.
The core_clk port registers, the trigger registers among them, keep their
clock arrivals within 0.01 ps.

5. Sign-off
-----------

5.1 Configuration. ``signoff/frp_eco1.toml`` (name frp-eco1) includes the
locked ``signoff/frp.limits.toml`` and runs both modes at every corner. Its
design is the patched copy's design file, files.synth the patched RTL
synthesized again, and its DEF and GDS the ECO's. Its [frozen] table starts
from release 1.0's final DEF and keeps pins, pin order, outline, placement
and the clock tree, except the eight hold registers, the ECO's new clock
sinks. Its goals are cells_moved at most 0, cells_removed at most 16,
cells_added at most 64 and bench_trigger_min_high_cycles at least 2.

5.2 Verdict. In run release-1.1 (a fresh clone of commit c50e08f, ``make
signoff SIGNOFF_FLAGS=--record``), the configuration gave the following
lines, among 29 passed checks.

::

    PASS  equiv        6 of 6 items passed, 134 s
    PASS  frozen       6 of 6 items passed, 149 s
            note: clock_tree: frozen.except allows 8 changes
    PASS  rtl          7 of 7 items passed, 284 s
    PASS  drc          3 of 3 items passed, 543 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS frp-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen items read 0 changes of pins, pin order, outline and placement,
and 0 changes of the clock tree beyond the eight hold registers named under
except. The goals read cells_moved 0 (at most 0), cells_removed 0 (at
most 16), cells_added 24 (at most 64) and bench_trigger_min_high_cycles 2
(at least 2).

5.3 DRC. The deck's default draw does not reach the ECO's windows (c9r7 to
c10r9), so draws with seeds 6, 9 and 12 were run on the same layout. All
six windows were drawn, 103 of the die's 187 over the four draws, with no
judged marker in any (``runs/eco-1-drc-windows.txt``).

5.4 Equivalence. ``make eco1-equivalence`` proves the ECO's final netlist
equal to the patched RTL, in make and in CI:

::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

The sign-off equiv check passed (the ECO netlist against the patched RTL
synthesized again), and the rtl check passed with the five compare points
of u_vc_tracker.abort_pending on random cycles, as in release 1.0.

6. Own checks on the ECO layout
-------------------------------

``make eco1-own-checks`` ran the 9 own checks and their 9 selftests on the
ECO database, its final netlist, its chain listing and the patched RTL in
run release-1.1, and all 18 passed. The lines that bear on the ECO follow.

::

    chain 11 length  867: 200 bits compared, 0 mismatches
    chain 12 length  864: 203 bits compared, 0 mismatches
    scan_shift: PASS
    scan_capture: PASS
    netlist: unknown cycles: trace_valid 0, trigger 0
    four_state: PASS
    chains ending on unreset flops     0                          0                          pass
    check_floorplan: 67 items checked, 0 failed
    hold_buffers eco: 739 buffers, 605 chains, 0 of no class: PASS
    check_liberty func ss: 812 arcs, 2380 of 2380 tables compared, 0 outside, worst difference 0.70 ps: PASS

The lane offsets, clock skew and insertion of every clock, and the SLVT
share (912 of 52,778 cells, 1.73%) are those of release 1.0.

7. Not checked
--------------

* The matrix's synchronizer is not modelled, so no run shows that a pulse
  of two cycles is always seen (design review E2).
* The repair code for setup, which upsizes the ECO's own gates, never ran:
  no path through the touched nets missed setup, not even in the trial.
* The four-state check counts 57 trigger-high cycles after the core reset
  on the patched RTL and 58 on the ECO netlist, with the records equal. The
  difference is one message crossing from the lane clocks a cycle later in
  the netlist run, which merges or splits held pulses; both runs pass, and
  the equivalence proofs cover the logic.

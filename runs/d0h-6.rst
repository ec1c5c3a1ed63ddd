Runs d0h-6 and d0h-7: the ECO's rounds on trace_ready
=====================================================

1. Setup
--------

Both runs start from run d0h-5's tree stage (the macros' clock two levels
up) and redo routing, the ECO and the final stage with the flow's settings
of commit 7bcbdd7. Run d0h-6 adds FRP_ECO_SDC_ON_EXTRACTION, with which
every ECO round reads the SDC again on the extracted wires, so that the
port budgets count from the registers that sign-off takes as reference.
Run d0h-7 adds FRP_ECO_SHIFT_KEEP_INPUTS with trace_ready, which keeps the
cells and nets of trace_ready's fanout out of the shift round.

2. Results
----------

The following table gives trace_ready's worst setup slack at SS after the
ECO, read with ``make path-classes`` in a one-corner session on the flow's
extraction, and at sign-off.

==========  ===================  ===================  ==========================
Run         Path classes, SS     Sign-off, SS         trace_ready's path
==========  ===================  ===================  ==========================
d0h-6       -29.1 ps, 77 ends    not run              BUFx2 port buffer, 2 hold buffers
d0h-7       +16.5 ps             +18.8 ps             BUFx6f port buffer, 1 hold buffer
==========  ===================  ===================  ==========================

In run d0h-6 the routing stage's path read +14.7 ps in the ECO's
two-corner session and in a one-corner one. The shift round's hold
repair then fixed 20 ends at the reset and pointer synchronizers, went on
to about 10 ps of slack on others, swapped trace_ready's port buffer from
BUFx6f_SL to BUFx2 and put a hold buffer behind it. Its iteration table
shows the other ends passing at iteration 2:

.. code-block:: text

   Iteration | Resized | Buffers | ... |   WNS   |   TNS    | Endpoint
           0 |       0 |       0 | ... | -17.788 | -151.370 | u_core_reset_sync.stage1_q$_DFF_P_/D
           2 |       1 |      35 | ... |   7.334 |    0.000 | u_vc_tracker.write_data\[83\]$_DFF_P_/SI
       final |       9 |      95 | ... |  10.046 |    0.000 | u_completion_queue.entry\[216\]$_DFFE_PP_/SI

With trace_ready's fanout held in that round (975 nets), the port buffer
stayed BUFx6f_SL and no hold buffer was put on its paths in shift. The
hold buffer left at the register input comes from the routing stage's
repair. Shift hold on trace_ready's paths read +11.6 ps at FF on the
routed database, so the repair had nothing to mend there, and sign-off
passed every hold check in shift.

Run d0h-7 was signed off with SIGNOFF PASS and 29 checks (the record
check had no row yet) in 11 min 47 s, with setup +18.8 ps, hold +10.3 ps
and 47.478 mW on the workload. It kept 436 hold buffers: 23 at the macro
pins, 168 register to register, 123 at the ports, 71 for shift alone, 48
on the lane crossings and 3 at the reset synchronizers.

3. Decision
-----------

The grade's settings take both settings with d0h-5's tree
(flow/frp_d0_1g4.mk, commit 8b05421). The layout that they build from the
committed files has the same final DEF and GDS as run d0h-7 (SHA-256
prefixes ff4a4bf8 and ae01fde5), and its record run passed sign-off.

Run d0h-1: the first layout at 0.714 ns
=======================================

1. Setup
--------

Run d0h-start's tree stage was taken to GDS with the 1.25 GHz grade's
settings (``make d0-1g4-gds`` at commit 4ff9120) and signed off
(``signoff run signoff/frp_d0_1g4.toml --out
build/signoff/frp-d0-1g4.d0h-1``). The layout's final DEF has the SHA-256
prefix 1e7672b93688.

2. Result
---------

Every check passed but slack, and record, which had no row yet.

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 202 s
         fail setup/func/SS: -0.023858 ns (at least 0), trace_ready to u_trace_packer.trace_data[68]$_DFFE_PP_/D;
         23 of 31216 endpoints miss, by 0.1479 ns in all

The following table gives the main figures.

=========================  ==================  ===========================
Figure                     d0h-1               Limit
=========================  ==================  ===========================
Setup, func SS             -23.9 ps            0
Hold, worst                +9.9 ps             0
Power on the workload      47.507 mW           51.2 mW
core_clk skew, SS          44.6 ps             80 ps
core_clk insertion, SS     306.6 ps            350 ps
Macro clock pins, SS       -27.3 to -18.4 ps   (against the register mean)
Hold buffers               664                 (1.25 GHz grade 1,187)
=========================  ==================  ===========================

The hold buffers were 277 at the macro pins, 160 register to register,
106 at the ports, 73 for shift alone, 45 on the lane crossings and 3 at
the reset synchronizers. The macros already lead the registers here, as
in D0, so their count is D0's (273), not the 1.25 GHz grade's (579).

The sign-off run took 17 min 25 s beside layout runs and peaked at
18.05e9 bytes of resident memory.

3. Cause
--------

The failing path carries two hold buffers (BUFx2, 31 and 30 ps at SS), one
behind the port buffer and one at the register input.

.. code-block:: text

   0.4000    0.6866 ^ input external delay
   0.0169    0.7068 ^ input4840/Y (BUFx6f_ASAP7_75t_SL)
   0.0090    0.7158 v remap7313/Y (NOR2x2_ASAP7_75t_SL)
   0.0314    0.7472 v hold8846/Y (BUFx2_ASAP7_75t_R)
   ...
   0.0300    0.9316 ^ hold8836/Y (BUFx2_ASAP7_75t_R)
                      -0.0239   slack (VIOLATED)

Neither is in the routed database. The ECO's functional round found no
failing end and left the layout as it was, and the shift round that
followed repaired 19 hold ends at the reset and pointer synchronizers.
Its repair goes on past them to about 10 ps of slack, and padded
trace_ready's paths, whose shift hold at FF read 11 to 12 ps without
padding on run d0h-6's routed database. The rounds after it check FF alone, so the functional setup at
SS was never timed again in the flow.

4. Decision
-----------

Two changes were taken forward. The macros' clock was moved earlier, as
the 1.25 GHz grade's finding F2 left untried (runs d0h-2 to d0h-5), and
trace_ready's fanout was kept out of the shift round's hold repair (runs
d0h-6 and d0h-7).

Run 1g25-start: release 1.1 timed at 0.8 ns
===========================================

1. Setup
--------

Before the grade was built, release 1.1's final layout (build/frp_eco1,
made by ``make eco1-gds`` from commit c50e08f, final DEF SHA-256 90b19f17...)
was timed with the grade's constraints, core_clk at 800 ps, by the sign-off
command:

::

    signoff run signoff/frp_1g25.toml --only timing,power,ir -D layout=build/frp_eco1 \
        --out build/signoff/frp-1g25.start

The command extracts the layout afresh and times both modes at SS, TT and
FF, one session for each. It ran the grade's workload, the testbench at
period_ns 0.8, for power and IR drop. The path classes below come from
scripts/path_classes.tcl, which reads the database with the command's
extracted SPEF of each corner (FRP_CHECK_DB, FRP_CHECK_SPEF, FRP_CORE_PERIOD
set to 800). The command passed all ten checks that it ran (slack, clocks,
electrical, sdc, constrained, exceptions, corners, parasitics, power, ir).

2. Path groups
--------------

No endpoint fails setup or hold in either mode at any corner, so every TNS
is 0 and every count of failing endpoints is 0. The following table gives
the worst slack of each path group, in ps, from the sign-off command's
figures (core_clk) and the path class script (rx clocks).

============  =========  =========  =========  ========  ========  ========
Group         Setup SS   Setup TT   Setup FF   Hold SS   Hold TT   Hold FF
============  =========  =========  =========  ========  ========  ========
core_clk      +12.4      +129.4     +187.1     +22.1     +14.9     +9.7
rx_clk0..3    +177.6     +196.9     +203.4     +34.3     +19.6     +11.5
scan_clk      +5599.4    +5720.7    +5780.5    +22.1     +14.9     +9.7
============  =========  =========  =========  ========  ========  ========

3. Path classes
---------------

The following table gives the worst setup and hold slack of each class in
the functional mode, in ps, from the path class script at SS (setup and
hold) and FF (hold).

===================================  =========  =========  ========
Class                                Setup SS   Hold SS    Hold FF
===================================  =========  =========  ========
trace_ready into the output queue    +14.4      +74.3      +29.0
reader message select                +23.2      +44.7      +17.8
VC tracker pointer update            +24.6      +35.2      +14.4
read crossbar into message register  +95.6      +33.8      +12.2
trace and trigger outputs            +97.2      +75.0      +35.1
scan ports                           +115.7     +60.2      +14.1
timestamp into its register          +129.0     +91.9      +24.3
macro inputs (estimate)              +131.9     +52.4      +12.0
macro outputs (estimate)             +153.7     +217.7     +191.6
lane FIFO crossings into core_clk    +273.1     --         --
lane FIFO crossings into rx clocks   +608.4     --         --
===================================  =========  =========  ========

The worst paths were those that release 1.0's SS report named, each 88.9 ps
nearer its limit:

::

    u_trace_packer.buffer_count[0]$_SDFF_PP0_/D   1003.9  989.5   14.4 (MET)   from trace_ready
    u_reader.messages[31]$_SDFFE_PP0P_/D          1013.1  989.9   23.2 (MET)
    u_vc_tracker.write_pointer[76]$_SDFFE_PP0P_/D 1018.3  993.7   24.6 (MET)

4. Power and IR drop
--------------------

On the workload at 0.8 ns the layout drew 52.76 mW (release 1.1 at 0.889 ns:
51.21 mW), of which macros 31.17 mW, clock 5.12 mW and leakage 1.09 mW. The
static drop was 12.52 mV, 1.79% of the supply, against 2%. Macro power and
every figure that rests on the macro's typical-only view are estimates.

5. Decisions
------------

Every class met 0.8 ns on a layout built for 0.889 ns, with 14 ps on the
tightest, so the grade needs no RTL change and no new stage. The new build
keeps release 1.0's settings and changes only the period, which synthesis,
repair and the clock tree then aim at. The tight classes (trace_ready, the
reader's message select and the tracker's pointer update) and the macro
paths are reported in each run of the grade. The drop stays 0.21 points
under its limit, so the grid is kept and the drop is measured again on the
new layout.

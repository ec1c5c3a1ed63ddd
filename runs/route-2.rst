Run route-2: first clean route and sign-off timing
==================================================

1. Setup
--------

The netlist was that of run route-1. In a copy of the floorplan scripts the
lane and core_clk pins were drawn one track wide and the low macros moved
0.024 um east (run route-1 gives the reasons). The clock tree stage added the
lane data delay buffers and repaired hold at a 2 ps margin. The flow then
ran through routing, the ECO stage and the GDS.

2. Result
---------

Detailed routing closed with no violation. On extracted parasitics, setup
slack was 70.2 ps at SS, and hold missed at FF on two ends by up to 6.7 ps.
The ECO stage repaired both, and routed its changes without a violation.

::

    failing ends before the ECO: 2
      ff  min       -6.7  gen_filter[4].u_filter.gen_message_word[4].match_value[21]$_SDFF_PP0_/SI
      ff  min       -5.3  u_reassembly_buffer.gen_bank[3].u_low.u_macro/wdata_in[34]
    failing ends after the ECO: 0

``signoff run --only slack,clocks,electrical`` passed every functional
timing item at SS, TT and FF, and failed these.

::

    fail hold/shift/SS: -0.12143 ns (at least 0), gen_lane[0].u_lane_rx.write_gray[1]$_DFFE_PP_/QN
         to gen_lane[0].u_lane_rx.u_write_pointer_sync.stage1_q[1]$_DFF_P_/D; 143 of 35944 endpoints miss
    fail hold/shift/FF: -0.086241 ns (at least 0), ... 769 of 35944 endpoints miss, by 14.1 ns in all
    fail output_hold/shift/FF: -0.000488 ns (at least 0), gen_lane[0].u_lane_rx.storage[0][29]$_DFFE_PP_/QN to scan_out[0]
    fail slew/func/SS: 8 pins over; worst rebuffer673/A 0.3203 ns (at most 0.32)

3. Cause
--------

In shift every register runs on scan_clk through its mux. The lane trees
reach their registers at about 80 ps at FF and the core tree at about
200 ps, so every path from a lane register to a core register, the FIFO
words and write pointers into the core domain above all, misses hold by
the difference. The lane chains also end about 120 ps before the mean
arrival at the scan outputs. The slew misses are rebuffered nets that the
timing repair left at their limit.

4. Fix
------

A chain of buffers on scan_clk ahead of the four lane muxes gives the lane
registers the core registers' mean arrival in shift (four BUFx4 in run
route-3). The functional lane clocks do not pass it. Design rules are
repaired with a 10% slew and capacitance margin before each timing repair,
and the ECO stage repairs any slew or capacitance violation it finds.

5. Not checked
--------------

The clocks check was stopped before it ended, because run route-3 replaced
this layout. DRC, LVS, power and IR drop were not run.

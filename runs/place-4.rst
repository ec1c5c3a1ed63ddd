Run place-4: lane groups and placer seeds
=========================================

1. Setup
--------

Two settings changed from run place-3. The four lane pin groups moved together
about the middle of the west edge, 25.92 um apart, instead of a quarter of the
edge each, because the aligner joins the four deskew queues in one decision
every cycle. The target density is now set by the flow, one point above the
share of the free rows that the cells fill once the flops carry scan (0.67),
where the placer had raised 0.62 to 0.66 on its own.

2. Seeds
--------

One run per setting did not separate them, so each was placed with four
seeds of the global placer. The following table gives the setup slack of
core_clk at SS (placement, then global route) and the wire length. The first
two settings used the new target density.

==================  ============  ============  ============  ============  ==========  ==========
Lane groups         Seed 1        Seed 2        Seed 3        Seed 4        Mean (GR)   Mean wire
==================  ============  ============  ============  ============  ==========  ==========
Quarter edge        29.5 / 21.5   22.8 / 32.2   57.4 / 34.8   67.7 / 68.3   39.2 ps     529,045 um
24.00 um apart      74.0 / 78.4   5.0 / 16.1    44.1 / 50.1   69.5 / 72.1   54.2 ps     523,046 um
25.92 um apart      13.9 / 30.7   57.6 / 46.5   29.8 / 50.0   46.8 / 52.6   45.0 ps     524,466 um
==================  ============  ============  ============  ============  ==========  ==========

The seed moves the worst slack by up to 70 ps, so the settings cannot be told
apart by slack. Close groups shortened the wire in every draw (0.9% on
average) and are kept, with 25.92 um between groups so that the lane regions
do not touch. The flow runs seed 1, which gave the lowest slack of the four.

3. Result
---------

The following lines are the worst paths of the kept layout at SS.

::

    core_clk   13.89  u_align.gen_queue[3].read_pointer[0] -> u_align.gen_queue[0].count[2]
    core_clk   18.52  u_align.gen_queue[3].read_pointer[0] -> u_align.gen_queue[3].count[1]
    rx_clk0   152.96  rx_data0[11] -> gen_lane[0].u_lane_rx.capture_data[11]
    rx_to_core 533.73 gen_lane[1].u_lane_rx.storage[7][9] -> u_align.gen_queue[1].storage[1][9]
    core_clk   30.67  u_config.compare_address[1] -> u_config.count_value[17]   (global route)

The worst path starts in the RTL of the aligner. Each queue's head word is
read through a 6:1 multiplexer and compared with the MARK word, the four
results are joined into the pop of every queue, and the pop then updates each
queue's count through an adder. The path passes 16 cells, two of them
buffers, and arrives at 813 ps. Keeping a MARK flag beside each stored word,
computed when the word is pushed, would take the multiplexer and the 32-bit
compare out of this path.

The placed design holds 59,576 cells besides 2,977 taps and the 8 macros, of
which 17,500 are scan flops and 1,160 (1.9%) are SLVT. The trial global route
ended without overflow, with 523,996 um of wire and no area above 95% of what
detailed routing can fill.

4. Checks
---------

``make check-floorplan`` passed all 65 items, and
``make check-floorplan-selftest`` saw the check fail on a copy with one low
macro mirrored. ``signoff run --early`` on the placed DEF passed the tap
rule, the exceptions and the SDC, and failed the constrained check because
the 20 scan inputs and outputs have no port delay in the functional mode.

5. Not run
----------

The clock tree, hold repair, detailed routing, DRC, parasitic extraction and
static IR drop were not run. Slack above is from placement and global-route
estimates with ideal clocks, so it holds no clock skew or insertion delay.

First synthesis of frp
======================

1. Runs
-------

Every figure below comes from ``make synth`` (tools/synth.tcl) on one copy of
the working tree's RTL, synthesized at the slow corner against the functional
constraints, with FILTER_COUNT set from the make command line. The sweep over
FILTER_COUNT is named synth-4 to synth-12 by its count. Two of its netlists
were then placed by the placement flow (``make place``, flow/place.tcl) to
measure the placed cell count, as place-fc5 and place-fc6. Placed cells are
counted as the sign-off command counts them, without tap and fill cells, and
include the eight macros.

2. Cells at FILTER_COUNT = 8
----------------------------

The following table gives the netlist of synth-8 by kind of cell. Buffer
trees on wide nets are left to placement, so the netlist holds few buffers.

==============  =======  ==========
Kind            Cells    Area um2
==============  =======  ==========
Logic           35,508   2,831.1
Buffers         121      20.4
Registers       17,560   5,120.8
Clock gates     184      48.3
Tie cells       2        0.1
Standard cells  53,375   8,020.6
Macros          8        2,201.5
==============  =======  ==========

Registers are DFFHQNx1-style flops in LVT, as the synthesis script bars the
other Vts and DFFHQx4. SLVT cells are 2.1% of the standard cells. By the
synthesis estimate of the layout, the clock is met with 6 ps to spare.

3. Choice of FILTER_COUNT
-------------------------

The specification plans about 50,000 placed cells and accepts a filter count
of 4 to 12. The following table gives the sweep. One filter adds about 3,820
cells, 1,276 registers and 578 um2 of cell area.

============  =========  =========  ==========  ============
FILTER_COUNT  Cells      Registers  Area um2    Placed cells
============  =========  =========  ==========  ============
4             38,137     12,456     5,700.5
5             41,974     13,732     6,276.3     46,745
6             45,853     15,008     6,863.1     51,253
7             49,543     16,284     7,437.0
8             53,375     17,560     8,020.6
9             57,177     18,836     8,597.2
10            61,360     20,112     9,201.5
11            64,977     21,388     9,769.6
12            68,687     22,664     10,346.0
============  =========  =========  ==========  ============

Placement added 11.3% (place-fc5) and 11.8% (place-fc6) to the synthesized
cells, most of it buffers (2,274 in place-fc6, against 90 in synth-6) and
the tie cells that the placer gives each tied pin (513). FILTER_COUNT = 6 comes
nearest the plan, 1,253 cells above it, where 5 falls 3,255 below. The default
of FILTER_COUNT in the synthesis make include is therefore 6. The RTL's
default must be 6 as well, because the bench and the sign-off command
elaborate the RTL with its own default.

4. Result at FILTER_COUNT = 6
-----------------------------

The following table compares the chosen count with the planned one.

=======================  ==========  ==========
Figure                   synth-8     synth-6
=======================  ==========  ==========
Standard cells           53,375      45,853
Registers                17,560      15,008
Clock gates              184         140
Cell area um2            8,020.6     6,863.1
SLVT share               2.1%        2.0%
Estimated slack ps       6           1
Placed cells             not run     51,253
Core um (place-fc6)      not run     104.166 x 156.060
WNS core_clk ps, placed  not run     6.6
=======================  ==========  ==========

The core of place-fc6 was sized by the floorplan script for 56% utilization.
Its setup slack at SS was 6.6 ps on core_clk and 152.9 ps on the lane clocks,
with placement parasitics and ideal clocks.

5. Port budgets in synthesis
----------------------------

A first build timed the core ports against the source of core_clk, since
``at_mean_arrival`` gives ``-clock core_clk`` before the clock tree exists.
Synthesis then credited every input with its estimate of the tree's depth
(184 ps) and charged every output with it, so trace_ready had about 650 ps
inside the block where the specification leaves it 464 ps. The estimate
reported these lines.

::

    Path from trace_ready to u_trace_packer.buffer_count[1]$_SDFF_PP0_/D: starts at 171.889, arrives at 831.863, is needed at 842.616, slack 10.753
    Path from u_trace_packer.trigger[5]$_SDFF_PP0_/QN to trigger[5]: starts at 0.000, arrives at 99.231, is needed at 101.448, slack 2.217

Port budgets count from the mean clock arrival at the registers, so the
script now sets the estimate's tree depth to zero. The following table gives
the trace_ready path before and after that change, both built at
FILTER_COUNT = 8 from the first copy of the RTL.

===========  ========  ==========  =========
Build        Start ps  Needed ps   Slack ps
===========  ========  ==========  =========
Before       171.9     842.6       10.8
After        388.2     844.1       5.7
===========  ========  ==========  =========

After the change the outputs are needed 325 ps after the clock edge
(trace_data) instead of about 101 ps (trigger), and no output path is among
the worst.

6. Worst paths
--------------

Synthesis spends spare time on area, so its estimate leaves every clock a few
picoseconds of slack and says little about depth. The worst setup paths of
synth-8 by that estimate were these, with wires estimated and buffers as
placement will add them.

::

    core_clk   5.7  u_completion_queue.read_index[3] -> u_completion_queue.head_length[1]
    core_clk   6.1  u_config.compare_word_select[5] -> u_config.count_value[32]
    core_clk   6.1  u_vc_tracker.protocol_pending[0] -> u_vc_tracker.protocol_errors[31]
    core_clk   7.8  gen_filter[7].u_filter.event_count[0] -> gen_filter[7].u_filter.event_count[31]
    core_clk  66.9  trace_ready -> u_trace_packer.read_pointer[1]

The static timer at SS on the same netlist, after buffering of the wide nets
and without wires, gave these worst paths for each clock group.

::

    core_clk   77.0  u_reader.active -> u_vc_tracker.read_pointer[44]
    rx_clkN   202.8  rx_dataN[0] -> gen_lane[N].u_lane_rx.capture_data[0]
    crossing  479.2  gen_lane[2].u_lane_rx.storage[0][19] -> u_align.gen_queue[2].storage_mark[0]

The release of ring slots runs from the reader to the tracker's read pointers
in one cycle. These two units lie on opposite sides of the macro column in
the floorplan, so this path is the first to watch once wires are real. In
place-fc6 the worst core_clk path was u_vc_tracker.abort_pending[1] to
u_vc_tracker.link_aborts[31] (6.6 ps), a 32-bit count.

7. Checks
---------

The constraints were read by the static timer on synth-6 in both modes. In
the shift mode check_setup lists nothing. In the functional mode it lists
three kinds of object, none of them a fault of the constraints:

- the first stages of the six reset synchronizers, which the set_max_delay
  from each reset pin bounds but which the timer counts as unconstrained,
  because the path starts at a pin without an input delay,
- core_rst_n and rx_rst_n without an input delay, as asynchronous pins,
- scan_clk, which case analysis blocks in this mode.

``signoff run --early`` on synth-6 gave SIGNOFF PARTIAL with lock, sdc,
constrained and exceptions passed (14 exceptions, 1,660 excepted endpoints).
``signoff run --only crossings`` on the placed DEF of place-fc6 passed all
six items with the crossing entries of the sign-off configuration (32 pointer
bits, 12,288 FIFO word paths and 6 reset synchronizers).

On the placed DEF of place-fc6, where the scan chains are stitched, the same
early run first failed:

::

    fail input_delay/func: 20 inputs have no set_input_delay: scan_in[0], scan_in[10], ...
    fail output_delay/func: 20 outputs have no set_output_delay: scan_out[0], scan_out[10], ...

A false path on the scan ports of the functional mode did not serve, because a
port without a delay has no timed path for the exception to match, and the
ports still lacked their delays. The functional constraints now time each
scan port against the clock of its chain with 40% of that period on each side,
and the sign-off configuration gives that budget under the functional mode.
The following table gives the early runs on place-fc6.

====================================  ===========  ==========  ========
Constraints                           constrained  exceptions  sdc
====================================  ===========  ==========  ========
No scan port delays                   17 of 19     3 of 3      27 of 27
False paths on the scan ports         17 of 19     2 of 3      27 of 27
Delays on the chains' clocks          19 of 19     3 of 3      25 of 27
Delays, with their budget configured  19 of 19     3 of 3      27 of 27
====================================  ===========  ==========  ========

The placed and stitched netlist of place-fc6 was proved equal to its RTL by
``make equivalence`` in 12 s. A copy of the synthesized netlist with one NAND2
changed into an AND2 was refused: the checker named the changed cell and
ended without a proof (exit 2) after 17 minutes, and the rule failed.

The following were not run: hold, which is judged only behind the clock
tree, the fast corner, and the sign-off command's slack and clock checks,
which need a routed layout.

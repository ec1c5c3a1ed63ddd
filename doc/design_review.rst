..
   ===========================================================================
   design_review.rst
   Architecture findings of frp and their covering runs
   ===========================================================================

=================================
 frp Design Review
=================================

.. sectnum::
   :suffix: .

===========================================================================
Findings
===========================================================================

Each finding below is a failing case in the architecture of ``frp``,
worked through with a concrete example before the RTL was written, and the
frp Block Specification carries its fix. R16 came from the derivation of
the completion queue bound and R17 from the protocol models. Testbench
runs are named by their +test argument. The last column names the runs
and scripts that cover the finding and says whether they pass at the
current state, which is the RTL at FILTER_COUNT = 6 and the routed
layout of run signoff-1. A cover that belongs to a later stage of the flow reads "not
yet run", and no result is claimed for it.

The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A four-flit message A is followed at once by a one-flit message B.
       B's flit 0 loads the message register, with flits 1 to 3 cleared,
       at the end of A's decode cycle. A compare one cycle later sees B's
       data, so the hits, counts, triggers and records of every
       back-to-back message are wrong, and the summary and timestamp were
       reloaded before the record was built.
     - high
     - The 512 message bits are compared in the decode cycle and only
       partial results are registered. The summary bits are compared one
       cycle later, and the summary and timestamp travel with the hits.
       The latency stays at 13 cycles.
     - +test=back_to_back, filters on each part of the vector and
       back-to-back messages of every pair of lengths. Passes.
   * - R2
     - trace_ready is low in cycle 50 and high in 51 and 52. The fabric
       takes record R0 at the end of 51, a registered ready is seen only
       in 52, and R0 is presented again and taken twice. A fall of ready
       loses a record in the same way.
     - high
     - trace_ready goes unregistered to the output stage's load enable
       and the queue's pop, with a 464 ps budget. trace_valid and
       trace_data stay registered.
     - +test=ready_toggle, trace_ready random in every cycle, 1,138
       records transferred and 362 dropped and counted. Passes.
   * - R3
     - The filters' configuration and counter gates open only on a write
       or a hit. Neither happens during reset, so a synchronous reset
       never reaches those registers. Hits and triggers are unknown after
       power-on, and a core reset in mid-traffic leaves old enables set.
     - high
     - The synchronized core reset is part of every clock gate's enable.
     - +test=core_reset with filters configured passes. The four-state
       reset check (no control output unknown after reset) passes on
       the RTL and on the final netlist of run signoff-1.
   * - R4
     - core_rst_n pulses while the link runs. The lane FIFO read pointers
       reset while the write pointers hold, so stale words are popped,
       and the aligner waits for training that only a link reset brings.
       No trace or trigger follows until the link is reset.
     - high
     - The lane FIFO read sides and the aligner are reset by the link
       reset only. During a core reset the tracker discards flits, and
       afterwards each VC starts at its next first flit.
     - +test=core_reset, a first flit in the first cycle after the
       reset and every later message traced. Passes.
   * - R5
     - The filters hold about 28,000 of 45,000 cells. With the macro
       column in the middle, about 6,200 um² of cells fall into about
       8,200 um² east of it (76%) and only about 28% of the west side is
       used. The placer pushes filter cells west, and their 608-bit inputs
       then cross the column, where M6 is the only east-west layer.
     - high
     - The column is placed from the measured cell area of the units
       that stay west of it (the lanes, the aligner and the completion
       queue), which puts its west edge at 24.192 um in run place-5. The
       tracker lies east with the reader, so the read pointers stay
       beside the reader's release.
     - Runs place-1 to place-5 and ``make check-floorplan``. Run place-5
       gives 52.7% density west of the column and 63.6% east, and
       check-floorplan passed 65 of 65 items on run place-4 and runs in
       CI. Run signoff-1 routed with no overflow and no router violation.
   * - R6
     - A message starts at pointer 14 and writes slots 14, 15, 0 and 1,
       leaving the pointer at 18. A drop rebuilds the pointer from a
       4-bit start as 30, not 14. With the read pointer at 14 the ring
       then reads full, and every later flit of that VC is dropped.
     - medium
     - The message start is kept as the full 5-bit pointer.
     - +test=drops, messages across the ring's wrap dropped by overflow
       and by a protocol error, then more traffic on those VCs, and both
       models (``make model``). Passes.
   * - R7
     - trace_ready is low for six cycles while four traced one-flit
       messages fill the output queue. A configuration read then finds
       the queue full, its response is dropped, and software never gets
       its answer.
     - medium
     - One queue entry is kept for read responses. A trace record is
       dropped once three entries are used, and software keeps one read
       outstanding.
     - +test=config, a read with the queue full of records and
       trace_ready low, answered once ready rises. Passes.
   * - R8
     - About 310 sinks per lane, an AO22 clock mux, one driver and eight
       leaf buffers take about 138 ps at SS with the late derate in RVT,
       against the lane clock's insertion limit of 120 ps.
     - medium
     - The lane clock mux, its tree and the matched data cells are LVT,
       at about 105 ps, and LVT is the first Vt given to synthesis.
     - The insertion and skew script and the lane offset report on the
       routed database of run signoff-1: rx insertion at most 107.8 ps at
       SS, spread 3.2 ps, offsets within -46.5 to +7.4 ps. Passes.
   * - R9
     - The capacity of one flit per core cycle needs the lanes clocked at
       0.889 ns, but the sign-off power check allows no clock faster than
       its constraint of 1.0 ns, and a 1.0 GHz link offers at most 889
       flits per 1,000 core cycles.
     - medium
     - The workload runs every clock at its own period and reports
       link_flits_per_kcycle. A second run clocks the lanes at the core
       period and reports flits_per_kcycle. Both are goals of the limits.
     - +test=workload (link_flits_per_kcycle 1,000) and +test=capacity
       (flits_per_kcycle 1,000) pass in the sign-off bench check; the
       power and goals checks pass in run signoff-1.
   * - R10
     - The trigger's internal budget of 384 ps would have to hold about
       300 ps of clock insertion as well as the clock-to-output delay.
     - rejected
     - No change. The port delays are counted from the mean core_clk
       arrival at the registers, so the insertion cancels for port
       registers near the mean, which sign-off holds to 30 ps in ASAP7.
     - Output setup slack in the sign-off slack check of run signoff-1,
       with port skew 17.3 ps. Passes.
   * - R11
     - The leading lane's deskew queue holds four words at 2.1 ns of skew,
       which filled the depth of 4 first planned. The outline was to be
       sized before FILTER_COUNT was set, although one filter moves about
       650 um².
     - low
     - The deskew queue depth is 6. The outline is sized from the
       synthesis after FILTER_COUNT is set.
     - +test=training, lanes landing about 0.7, 1.0 and 1.99 link cycles
       apart, passes. The outline was sized from the netlist at
       FILTER_COUNT = 6 in run place-5 and is frozen from commit 721c887.
   * - R12
     - VC 7's ring fills at flit 3 of a five-flit message, one drop is
       counted and the VC ignores the rest. A link reset then loses flits
       4 and 5. If only open messages are aborted, VC 7 stays dropping,
       and after training the next complete message on VC 7 is discarded
       without a count. The rule for a first flit on an open VC also left
       open whether the old message, the new one or both are dropped.
     - high
     - A link reset returns every VC to idle. In any state a legal first
       flit starts a new message, after an open one is dropped and
       counted. All transitions stand in one state table.
     - +test=link_reset, a VC dropping at the link reset taking the next
       good message, and the messages model. Passes.
   * - R13
     - VCs 0 to 30 each hold four flits of a five-flit message, and their
       last flits arrive within 35 core cycles. The reader needs 124
       cycles for them. Software then writes one filter's 608 match and
       608 mask bits in 20 packets, which arrive in about 23 core cycles
       while the reader reaches none of them. VC 31's 16 slots overflow,
       the last four writes are dropped, the filter runs with a mixed mask
       and a read sent next is dropped too.
     - high
     - Software keeps at most 16 packets on VC 31 unacknowledged: up to 15
       writes, then one read, then it waits for the read's response.
     - +test=queue_bound, 15 writes and a read behind a full reader
       backlog. Passes.
   * - R14
     - Capture between shifts was undefined. With scan_mode held at 1 and
       scan_en lowered, scan_clk captures in every domain at once. A
       lane's Gray pointer launches at about 105 ps while the core
       synchronizer's clock arrives at about 350 ps, so the new value
       arrives about 200 ps early. No mode checks that hold, so sign-off
       is clean and good parts fail test. Lowering scan_mode while the
       forwarded clocks run lets the muxes pass short pulses.
     - high
     - Capture stops every clock low, sets scan_en and scan_mode to 0,
       pulses one functional clock domain, stops it low and returns
       scan_mode and scan_en to 1 before shifting.
     - ``make scan-capture``, the capture sequence on the final netlist
       for the core domain and lane 0, and its selftest with a double
       pulse. Passes.
   * - R15
     - Filter 0 has a zero mask and tracing enabled, so it hits every
       message. A read packet on VC 31 then asks for a trace record and a
       read response in one slot. One of them can be lost with the queue
       empty, and if it is the response, software waits forever. A model
       that excludes VC 31 from filtering also disagrees on counts and
       triggers.
     - high
     - VC 31 packets never hit, count or trigger. A read response travels
       in its packet's own slot, so at most one entry reaches the output
       queue in a cycle.
     - +test=config, a read while a filter traces every message.
       Passes.
   * - R16
     - The completion queue bound counted the flits buffered, at most 4
       open flits on each of 32 VCs, and did not prove a depth of 128.
       The pipeline model then showed that legal traffic holds more slots
       than that count allows, because a completed message keeps its
       slots until its last read.
     - low
     - No change to the design. The specification bounds reads instead
       of flits, using that VC 31 is never open and that a fifth flit is
       never read, which gives at most 94 waiting descriptors.
     - +test=queue_bound, whose reference model counts a peak of 94
       waiting descriptors with no drop, and the pipeline model. Both
       pass. The RTL queue's own occupancy is not recorded.
   * - R17
     - VC 1's ring is full and VC 1 is open. A continuation with an
       illegal class arrives. The state table had a protocol row and an
       overflow row that both matched, so the RTL and the reference model
       could count the drop in different counters. A sixth flit on a full
       ring matched both rows in the same way.
     - medium
     - A bad flit on a full ring is a protocol error. The overflow row
       applies only to a legal continuation with fewer than five flits
       written.
     - The messages model (``make model``), whose VARIANT 5 fails on the
       old table, passes, and the full-size cases of the testbench pass
       in the sign-off bench check.

===========================================================================
Results at the Current State
===========================================================================

The runs and checks behind the last column are given in the following
table. The bench runs were made by the sign-off command's bench check,
which runs the testbench in Verilator, and again in the simulator. The
coverage and mutants checks are the sign-off command's, on the same RTL
and testbench.

==================================== =============================================
Run or check                         Result
==================================== =============================================
Bench, 12 runs of design.json        every run passes in the bench check (20 of
                                     20 items) and in the simulator
Line and branch coverage             100% of lines (415 of 415), 100% of
                                     branches (175 of 175)
Mutants, all and control             96.7% (29 of 30 caught), 100% (20 of 20)
Queue pointer assertions             every deskew queue pointer below 6 and
                                     every packer pointer below 3 in all runs,
                                     which the equivalence check's don't-care
                                     for reads past them rests on
``make model``                       messages 248,160 states in 57 s, pipeline
                                     1,091,240 states in 125 s, no error found
``make model-variants``              every variant fails with its expected
                                     message
trigger_latency                      at most 13.99 cycles from t0 (bound from
                                     the pins), 16.12 from the capture edge
workload, capacity                   link_flits_per_kcycle 1,000,
                                     flits_per_kcycle 1,000
Runs place-1 to place-5              placement and trial global route only,
                                     place-5 met setup with ideal clocks
``make check-floorplan``             65 of 65 items on run place-4, in CI
                                     on the placement of each landing
Run signoff-1, full sign-off         SIGNOFF PASS, 28 checks passed, both modes
                                     at every corner
Run signoff-2, clean rebuild         SIGNOFF PASS, 28 checks passed, from a
                                     fresh clone of 49c81c2 by make signoff
``make own-checks`` on signoff-2     8 checks and 8 selftests pass
Release 1.0, release bars            SIGNOFF PASS, 29 checks passed, from a
                                     fresh clone of fd8672f; 9 own checks
                                     and 9 selftests pass, the views' check
                                     among them
Release 1.1 (ECO 1), release bars    SIGNOFF PASS, 30 checks passed, from a
                                     fresh clone of c50e08f, goals 8 of 8;
                                     18 own checks and selftests pass on
                                     each layout
Bench on the patched copy            12 runs pass, trigger_min_high_cycles
                                     2, trigger_latency_max_cycles 13.99;
                                     100% lines and branches, mutants 96.7%
                                     and 100%
Run 1g25-start                       release 1.1 at 0.8 ns: every timing
                                     check passes, +12.4 ps of setup at
                                     SS, 52.76 mW, 12.52 mV drop
Run 1g25-3                           the grade's full sign-off: every check
                                     passes but record (no recorded row
                                     yet), +51.6 ps at SS; 18 own checks
                                     and selftests pass
Release 1.2, release bars            SIGNOFF PASS, 30 checks passed, from a
                                     fresh clone of 0746466, goals 5 of 5,
                                     frozen pins, order and outline; 18 own
                                     checks and selftests pass on each of
                                     the three layouts
Run lp-start                         release 1.1 by unit and kind: 20.07 mW
                                     outside the macros, 4.46 mW in enable
                                     registers at a mean enable share of 9%
Run lp-5                             the revision's full sign-off: every
                                     check passes but record (no recorded
                                     row yet), 47.88 mW, +76.3 ps at SS
Release 1.3, release bars            SIGNOFF PASS, 30 checks passed, from a
                                     fresh clone of 8bf133d, goals 6 of 6
                                     with power_mw 47.88 mW, frozen pins,
                                     order and outline; 18 own checks and
                                     selftests pass on each of the four
                                     layouts, the revision's LEF equals
                                     release 1.1's
==================================== =============================================

===========================================================================
Open Items
===========================================================================

The following items are open at the current state:

* Bit 25 of the PROTOCOL_ERRORS adder stuck at 0 survives the sign-off
  mutants check (default draw). It changes the register only after 2^25
  protocol errors, which take at least 33.5 million flits or about 30 ms
  of link traffic, so no short run can reach it.
* Three mutants of the draw with seed 3 survive. Each leaves the pins
  unchanged for inputs within the specification, so no run is planned for
  them. A copy of the RTL with each change (the queue limit on all four
  lanes) passes all twelve runs.

  * Bit 2 of the QUEUE_DEPTH compare of lane 1's deskew queue inverted,
    which limits the queue to two words. The lane FIFO keeps the words
    that the queue refuses, and a flit needs only the head word of each
    queue while the lanes land at most two link cycles apart.
  * The bank compare of the buffer's read request stuck at 1, so that
    every bank is read on every read. Only the addressed bank's data
    reaches the read crossbar.
  * The load condition of the reader's message_vc and message_length
    stuck at 1, so that both load in every cycle. They are used only in
    the cycle that message_valid marks, and there the load gives the same
    value.

* The drops run drives VC 10's drop count to saturation, which takes about
  65,600 link cycles. The bench's runs now take 7.2 s in Verilator and the
  sign-off gate-level runs 161 s.
* +test=scan_clock changes scan_mode while the testbench's lane clocks
  run, because those clocks are never all low at once. The capture
  procedure's first step (every clock stopped low) is therefore not
  followed, and no run checks that scan_mode stops a lane clock. Only the
  core domain is shown to hold in scan mode and to take a core reset from
  scan_clk.
* The simulator passes all twelve runs on the current placed netlist,
  which holds the scan flops, with scan_en at 0. A Verilator
  build of the same netlist with the platform's Verilog cell models
  passes +test=training, but a core reset asserted in mid-run clears
  neither trace_valid nor the filter registers there, so +test=scan_clock
  and +test=core_reset fail. The cause is not found, and the sign-off gate
  simulation, which takes its cells from Liberty, has not been run.
* The completion queue's occupancy in the RTL is not recorded by any run.
  The peak of 94 is the testbench reference model's count.
* No run is known to place a flit in the aligner's flit register in the
  first cycle in which the tracker sees a link reset, so the rule that
  discards such a flit without a count is not shown by a test.
* 739 hold buffers stand in the routed design of run signoff-2, 220 of
  them on shift paths only (10,367 and 9,824 in run signoff-1). Run
  1g25-hold traces the shift-only ones to the scan restitch by clock leaf,
  and the low-power revision links its chains in tree order (42). The
  functional ones sit mostly at the macros' 50 ps input hold and at ports
  whose minimum input delay is 0 from the mean arrival.
* Five compare points of the sign-off rtl check (u_vc_tracker.abort_pending)
  rest on random cycles. Synthesis and the check build the count of open
  VCs as full-adder trees with no internal signal in common, so the
  check's solver leaves them undecided. The project's equivalence check
  proves the whole netlist equal to the RTL, and synthesis offers no option
  that picks an adder tree's form. A trial copy of the RTL whose count
  keeps the partial sums of a balanced tree left the same five points
  undecided.
* The sign-off DRC deck has checked 163 of the die's 187 windows over 19
  draws of run signoff-2's layout, with no judged marker. Of the 24
  windows never drawn, 22 lie on the macro column.
* The RTL, the outline and the pins are frozen from commit 721c887.

===========================================================================
ECO 1, Held Trigger Pulses
===========================================================================

ECO 1 holds each trigger line for a second core cycle, as the
specification's section on held pulses gives it, and is made on the routed
release 1.0 layout. The change, its RTL patch and the plan to make it on
the routed database were reviewed before the layout work, with the
requirements, the specification and the change text alone. The findings are
given in the following table. The runs named are those of the testbench
patch for ECO 1, on the patched copy of the sources.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - With the RTL patch applied, all twelve runs of the release 1.0
       testbench fail. Its scoreboard takes the held second cycle for the
       next message's pulse (workload: cycle 111, trigger 00110001 for
       message 23, expected 00010001), and the scan_clock run expects 0
       after the first scan_clk edge, where the held line is still high.
     - high
     - The testbench patch predicts every line in every cycle as the lines
       raised in that cycle or the one before, ends held pulses at the
       core reset, and expects the held line after the first scan_clk edge.
     - All twelve runs pass on the patched copy and fail on the release
       1.0 RTL; a hold of three cycles and a line without its hold fail
       too.
   * - E2
     - A pulse of two core cycles (1777.8 ps) equals one period of the
       matrix clock at half rate. With one matrix edge on the rising edge
       of the pulse, the next falls on its falling edge, and both samples
       can resolve to 0. Any narrowing of the pulse at the pin widens that
       window.
     - medium
     - None in this build. The change fixes the hold at two cycles. A
       third cycle needs a second hold register on each line and a change
       of the requirement, so the margin is stated for integration.
     - Not covered: no run models the matrix's synchronizer.
   * - E3
     - Raises of one line three cycles apart give 2 cycles high, 1 low, 2
       high. The single low cycle (888.9 ps) is shorter than one matrix
       period, so the matrix may see one pulse or two.
     - low
     - The interface and the specification state that raises four or more
       cycles apart are needed for two pulses at the matrix, and that
       raises two or fewer cycles apart join.
     - trigger_latency, directed cases of raises one, two and three cycles
       apart, each with its exact waveform.
   * - E4
     - Read literally, "hold register D on the trigger register's D net"
       after the OR2 is inserted puts the hold register on its own output,
       and the line stays high from the first hit until the reset (cycles
       11 to 51 in a model of one line). Leaving the reset out of the held
       term keeps the line high one cycle into the reset.
     - medium
     - The ECO loads the hold register from the net of the data cell ahead
       of the OR2, and gates its held term with the active-high core reset
       that the same data cell takes (NOR2 of the reset and the hold
       register's QN).
     - The equivalence check (make eco1-equivalence), the sign-off equiv
       and rtl checks on frp-eco1, and the twelve runs on the ECO's final
       netlist (gatesim).
   * - E5
     - The equivalence checks match registers by name, and the chain end
       rule takes a register as reset by its name. Hold registers under
       other names would leave them unmatched.
     - medium
     - The hold registers take the names that synthesis gives the patched
       RTL, u_trace_packer.trigger_hold[i]$_SDFF_PP0_.
     - equiv and rtl on frp-eco1, and the final floorplan check (chains
       ending on unreset flops 0).
   * - E6
     - The scan checks read the chain listing written at clock tree
       synthesis. After the ECO, chains 11 and 12 gain 5 and 3 stages and
       change parity, so a stale listing fails both chains and leaves 8
       flops unchained.
     - medium
     - The ECO writes its own listing with each hold register after its
       trigger register, and the ECO build's checks read it.
     - Scan shift through all 20 chains (11 and 12 at 867 and 864 stages)
       and the final floorplan and scan check on the ECO layout.
   * - E7
     - A pulse raised in the last cycle before the reset reaches the logic
       lasts one cycle. A hold register that misses its reset gives a pulse
       two cycles after the reset with no hit.
     - low
     - The interface states the one-cycle case. The reset in a held pulse
       and the hit in the first cycle after the reset are directed cases.
     - trigger_latency, directed cases; a copy whose hold register is not
       reset fails that run.
   * - E8
     - The port skew of 24.3 ps that release 1.0 reported against 30 ps is
       the scan_clk figure in shift (limit 500 ps). The core_clk port
       registers lie within 6.4 ps of their mean at SS (limit 44.4 ps).
     - low
     - The README names each clock's figure. The hold registers hang on the
       nearest core_clk leaf, and the trigger registers keep their leaves.
     - Sign-off clocks check on frp-eco1, port skew items per clock and
       corner.
   * - E9
     - The IDENT register still reads version 16'h0100, so software cannot
       tell release 1.1 from release 1.0.
     - low
     - None. The change asks for no register change, and a new constant
       would change the register read multiplexer beyond the trigger
       cells. The release is told by the integration views.
     - Not covered.
   * - E10
     - The testbench reaches the hit in the first cycle after the reset
       because the reset synchronizer takes two cycles in simulation. The
       specification allows three, and that run would then stop with a
       stimulus error, not pass silently.
     - low
     - None: the stimulus error makes such a change visible.
     - trigger_latency.

The ECO's own results are given in its run record, eco-1.

===========================================================================
The 1.25 GHz Grade
===========================================================================

The grade lays release 1.1's RTL out anew for a core_clk of 0.8 ns in the
same outline and pins. The job was reviewed before the new build, with the
requirements, the specification and the change text alone, for the timing
budgets at 0.8 ns, the trigger bound in time, the clock tree and OCV, hold
at FF, IR drop and synchronizer resolution. The findings are given in the
following table. Runs 1g25-start, 1g25-1 and 1g25-2 are recorded in
runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - Two core cycles at 0.8 ns last 1,600 ps. A cross-trigger matrix
       that keeps the half rate of the 1.125 GHz slice samples every
       1,777.8 ps, so a pulse from +90 to +1,690 ps after one of its edges
       holds no sample, and about 10% of pulses at random phase are missed
       without any metastability.
     - medium
     - The integration notes state that the matrix's half-rate clock must
       come from the grade's core_clk (a period of 1,600 ps or less), and
       give the pulse and gap figures in ps for each build. A matrix on
       the slower clock would need a third held cycle, which is an RTL
       change outside the grade.
     - bench_trigger_min_high_cycles 2 at period_ns 0.8 (run 1g25-3). No
       run models the matrix.
   * - G2
     - At 0.8 ns the logic and clock power rise with the frequency while
       the macros' 2.5 mW each and their accesses, paced by the link, do
       not. Release 1.1 drew 12.22 mV of 12.6 mV, and if all logic and
       clock power scaled the drop would reach about 12.72 mV (2.02%).
     - medium
     - The drop was measured at the grade's power before and after the new
       build. The grid stays release 1.0's. Release 1.2's drop of 12.81 mV
       is above the limit of 12.6 mV, and halving the M5 strap pitch over
       the logic, the change held ready, was not made.
     - ir on run 1g25-start (12.52 mV, 52.76 mW) and on run 1g25-3 and
       release 1.2 (12.81 mV, 53.35 mW).
   * - G3
     - The macro has a typical view only, so its paths carry a 10% derate.
       If the macro slowed like the kit's cells (about 1.35 times from TT
       to SS), its 218 ps read would take about 294 ps, 54 ps more than
       the derated model. At 888.9 ps every path had 101.8 ps of slack,
       which hid this.
     - medium
     - Macro input and output paths are reported as a class of their own
       in every run, marked as estimates. They keep more than 54 ps of
       setup slack at SS, so no margin is added to repair.
     - Path classes of runs 1g25-start (macro inputs +131.9 ps, outputs
       +153.7 ps at SS) and 1g25-3 (+185.5 ps, +172.9 ps).
   * - G4
     - The constraints held the period in three places: the clock, the
       lane crossing bounds and the scan port budgets of 355 ps (40% of
       888.9 ps). Changing the clock alone leaves the bounds at 888.9 ps
       against the locked 0.8 ns, and keeps the scan ports at 44% of the
       period.
     - low
     - One setting (FRP_CORE_PERIOD) gives the clock, the bounds and the
       scan port budgets (40% in whole ps, 320 ps at 0.8 ns); release
       1.0's constraints come out unchanged.
     - sdc on frp-1g25 (max_delays_ns 0.8) and a release 1.0 rebuild with
       a byte-identical final DEF.
   * - G5
     - The trigger bound of 16 core cycles is 12.8 ns at 0.8 ns against
       14.2 ns before. Nothing outside counts the bound in ns, and the
       testbench counts it in core cycles of the period it runs at.
     - rejected
     - None needed.
     - bench_trigger_latency_max_cycles 14 at period_ns 0.8 (run 1g25-3).

The review also worked through the following cases, which do not fail: the
port budgets inside the block at 0.8 ns, the lane FIFO and deskew queue
depths with the core faster than the link, the Gray pointer bounds, the
completion queue bound, the port register skew limit of 40 ps, the macro's
minimum period, and hold, which does not depend on the period. The
synchronizer resolution time falls by 88.9 ps, but neither the project nor
the kit gives the flops' resolution constant, so no MTBF is stated.

===========================================================================
The Low-Power Revision
===========================================================================

The revision lays release 1.1's RTL out anew at 0.8889 ns in the same
outline and pins, with clock gates that synthesis infers for enable
register groups. The job was reviewed before the new build, with the
requirements, the specification and the change text alone, for gate enable
timing, skew and insertion with gates in the tree, hold at the enables,
scan through gated registers, the four-state reset of the gate latches,
the workload as a measure of power, and IR drop. The findings are given in
the following table. Runs lp-start to lp-5 are recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - Synthesis ties the test enable (SE) of every inferred gate low, and
       the scan stage swapped only flops. In shift, scan_en is 1 but each
       gate still follows its functional enable, which the shifted data
       drive, so the chains through its registers lose bits.
     - high
     - The scan stage ties SE of each clock gate that is not on scan_en to
       scan_en, as the RTL's own gates have it (341 gates in run lp-5).
       scan_en rather than scan_mode, because both are 1 in shift and the
       capture procedure holds scan_en at 0.
     - Own scan shift through all 20 chains and scan capture on the lp-5
       netlist; the floorplan log's count of gates tied.
   * - P2
     - Gates on the lane FIFO words (8 groups of 32 bits on each rx
       clock) would add one ICG stage, 46 to 78 ps at SS, to the rx trees,
       whose worst insertion is 108.7 ps against 120 ps, and spread a lane
       by at least 46 ps against 25 ps.
     - high
     - None needed. Synthesis keeps the multiplexers of every enable whose
       paths carry the crossing bounds, so the lane FIFO words and the
       deskew queues get no gate (162 bits with a late or untimed enable),
       and the rx trees hold no gate.
     - Own clock report: rx insertion 106.1 to 109.1 ps and spread 4.4 ps
       at most at SS (run lp-5).
   * - P3
     - A gate stage in the core_clk tree adds 46 to 78 ps where release
       1.1 has 41.8 ps below the insertion limit of 350 ps, so a balanced
       tree could reach 354 to 386 ps.
     - high
     - Seen in run lp-2: with ICGx2 gates the builder balanced the tree to
       366.7 ps. The slew aim of 70 ps (FRP_CTS_MAX_SLEW) took it to
       314.9 ps (run lp-4).
     - Own clock report: 297.2 ps and 25.5 ps of skew at SS (run lp-5).
   * - P4
     - A gate's clock pin sits above its registers in the tree, so its
       enable has some 75 to 180 ps less than a register's D pin, and
       synthesis, which estimates with no tree latency, cannot see it.
     - medium
     - None needed after layout. The gate enables are a path class of
       their own, and synthesis leaves out any gate whose enable is late.
     - Path classes: inferred gate enables +181.7 ps of setup at SS
       (run lp-5, sign-off extraction).
   * - P5
     - An enable that is X in reset sets the gate's latch X, and a
       register behind it with a synchronous reset then sees no clean
       edge and stays X.
     - medium
     - None needed. Synthesis leaves a gate out where the enable is x in
       the asynchronous reset of its registers, and the four-state check
       runs on the gated netlist.
     - Own four-state check on the lp-5 netlist: trace_valid and the
       triggers known after reset. It judges the outputs, not each gated
       register.
   * - P6
     - In shift every gate is open and scan_clk reaches the gated
       registers one ICG stage later, so the links into and out of gated
       leaves need more hold buffers at FF.
     - medium
     - The chains link the clock leaves in the order of a walk down the
       tree, with the gates as cells of the walk (FRP_CHAIN_ORDER).
     - Own hold buffer report: 358 shift-only buffers in run lp-2a, 32 in
       lp-3, 42 in lp-5.
   * - P7
     - The register policy keep might leave every enable register with
       its multiplexer, so that nothing is gated.
     - rejected
     - None needed.
     - Run lp-1: 513 gates for 3,103 registers.
   * - P8
     - The workload runs at the full link rate with 32 VCs interleaved. A
       debug slice that idles more would save more, and the gain measured
       here holds only for that traffic.
     - low
     - The integration notes give the power on this workload with the
       enable shares behind it.
     - Run lp-start: enable shares by unit.
   * - P9
     - Gates whose enables rise together switch their registers' clock
       load at once, which the static drop does not show.
     - low
     - None. The static drop falls with the power.
     - ir: 11.83 mV (run lp-5) against release 1.1's 12.22 mV. No run
       judges the dynamic drop.
   * - P10
     - Hold at a gate enable at FF.
     - rejected
     - None needed. The gate's clock leads the registers that launch its
       enable, so the hold check gains margin.
     - Path classes: inferred gate enables +66.6 ps of hold at FF (run
       lp-5).

Three findings on release 1.2 were answered with the revision, as given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Finding
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R4
     - The grade holds 740 shift-only hold buffers against 220 in release
       1.0, with the same scan order by clock leaf, and no record gave the
       cause.
     - medium
     - The restitch joins clock leaves that part high in the tree, which
       the grade's 1,137 leaves do far more often than release 1.0's 723.
       The revision chains the leaves in tree order; the grade's released
       layout stays as it is.
     - Run 1g25-hold (a test copy of the grade from 178 to 2), run lp-3
       (358 to 32), run lp-5 (42).
   * - R5
     - The path class script read the grade's core_clk setup 3 ps above
       the sign-off command's figure.
     - low
     - The own timing sessions read the extraction ahead of the
       constraints, whose core port budgets take the register nearest the
       mean clock arrival. The script states the 2 ps that remain.
     - 51.2, 154.9 and 200.9 ps at SS, TT and FF against sign-off's 51.6,
       152.9 and 200.7 ps on the grade's layout.
   * - R6
     - The lane trees meet their 120 ps budget through a step after the
       tree builder that removes middle buffers.
     - low
     - The builder takes no bound for the lane nets alone: built in a call
       of their own at cluster sizes of 40 and 80 the lane trees came out
       alike. The step stays, with the reason in the clock tree script.
       At the revision's slew aim of 70 ps the builder put three middle
       buffers under lane 0, which the step removed.
     - Run lp-5's clock tree log (3 middle buffers removed under lane 0,
       none under the others), rx insertion 109.1 ps at SS.

The revision's own results, and those of releases 1.0 to 1.2 beside them,
are given in run lp-5 and in the README.

===========================================================================
Base B0
===========================================================================

Base B0 lays the revision out anew with spare cells and a
metal-programmable IDENT. The job was reviewed against its first layout,
with the requirements, the specification and the change text, for tie
inputs, spare flops against the clock tree, scan and reset, the folding of
identification bits, islands in the lane regions, utilization, power and
hold buffers, and the masks that a metal-only change may touch. The
findings are given in the following table, with those carried over from
release 1.3 (R7 to R9). Runs b0-1 and b0-trial are recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - B1
     - Each spare's single tie cell drives all of its inputs (two to four
       pins), and three IDENT bits each drive two pins of one AO32, so
       flipping one of them moves two pins. Every tie is low, so a NAND2
       or AO22 used on only some inputs cannot take a 1 from its tie.
     - low
     - Kept. A metal change takes a whole spare and routes its tie net
       again, so the pins left on the tie stay tied. The unused inputs of
       an AND-OR want 0, and a NAND2 used as an inverter has its inputs
       paired. The hand-off table lists each IDENT bit's read pins.
     - Spare report (every input on its own tie, no tie net shared
       between spares) and its selftest; the trial, whose bit 0 moved one
       pin.
   * - B2
     - The spare flops are DFFHQNx1 without scan, while ECO 1 put scan
       flops into chains 11 and 12. The first note said that ECO 1's 24
       cells fit in two islands, but counted by hand two islands of the
       first mix made only 5 of its 8 lines.
     - high
     - The mix was changed to 3 flops, 4 AO22 and 3 NOR2 for each island,
       so that each flop takes an AO22 as its scan multiplexer. ECO 1 made
       so takes four islands (specification, section Base B0). A flop
       left off the chains is listed with its lost faults.
     - Spare report of run b0-1 (164 flops, 212 AO22); the trial's frozen
       and equivalence checks.
   * - B3
     - The floorplan check measured utilization on the synthesized netlist
       alone (55.13%), which holds no spare, so the target with spares was
       never measured.
     - medium
     - The check adds the spares and their ties from the layout and
       judges the sum (56.12%), with the netlist's share and the spares'
       given apart.
     - check-floorplan on B0 (0.5612 within 0.55 to 0.57).
   * - B4
     - OpenSTA finds 164 unclocked register pins, the spare flops' tied
       clocks. The placement gate counts unconstrained endpoints only.
     - low
     - None needed. The sign-off command's clocks, constrained and
       structure checks passed on B0 with the tied flops.
     - Run b0-1's sign-off (clocks 22 of 22, constrained 19 of 19,
       structure 6 of 6).
   * - B5
     - No spare stood inside the four lane fences, so a change in a lane
       clock domain would hang a flop outside its lane's tree.
     - medium
     - One island of 2 flops and 5 gates inside each lane region, joined
       to its lane group. The spare flops are not clocked in the base, so
       the lane trees keep their sinks.
     - Spare report (islands L0 to L3); rx insertion and spread of run
       b0-1.
   * - B6
     - The layouts have no M1 wire: every M1 shape of the router is a V1
       landing inside a cell pin, so a metal-only change redraws V1 and
       above. The flow's ECO stages remove and place fill and run the
       detailed placer, which a metal-only change must not do.
     - high
     - The metal-only stage moves no cell and places no fill, holds every
       untouched wire, and names the masks from a comparison of the base
       and changed GDS layer by layer, with the layers below M1 and the
       cells' layers held.
     - Run b0-trial: frozen base_layers, 0 cells changed, layers V1 to V5
       and M2 to M6 changed, M1 and below unchanged.
   * - R7
     - Bit 25 of the protocol error counter's sum stuck at 0 has survived
       the mutant draw since release 1.0.
     - low
     - A testbench forces the count near each carry and reads it back
       through the register interface. It catches the mutant, but the
       sign-off mutant check builds its benches on a flattened copy of the
       mutated module, in which the counter's name is gone, so as an
       extra bench it stopped that check with a build error. It runs in
       CI from make instead, with a selftest on a copy with bit 25 stuck
       at 0. The command's figure stays 29 of 30.
     - error-counter-bench and its selftest in CI.
   * - R8
     - The widest inferred gate group spans 128.7 µm of registers, and 63
       of the 341 gates have tree buffers under them.
     - low
     - Not done. Splitting the 63 gates by place (clusters within 11.7 µm
       and 15 registers) needs 151 gates, saves 0.18 mW and costs 0.25 mW;
       the 24 groups that gain give 0.03 mW.
     - runs/lp-5-clock-groups.txt.
   * - R9
     - The free-running core_clk registers (4.75 mW in run lp-5) are the
       largest share outside the macros.
     - low
     - Not in B0, whose RTL is release 1.1's. Of 2,993 such registers,
       727 (1.41 mW) load every cycle by design, such as synchronizers,
       pointers and the timestamp delay line. The drop counts, the deskew
       storage and the configuration stages could be gated by RTL
       changes, estimated at 2.2 mW and untried.
     - runs/lp-5-clock-groups.txt.

The review also found that the first layout's clock tree stage spread
islands up to 40 µm and pulled nine IDENT pairs up to 14 µm apart, and
that its repairs turned the spare flops to RVT. Spare flops are now held
as dont_touch from the end of tree building on, and the spares and pairs
are locked there (run b0-1).

===========================================================================
Metal Change B1
===========================================================================

B1 makes the loss flag of STATUS bit 1 from base B0's spares in the metal
layers alone. The change plan was reviewed before the first layout, with
B0's netlist, its sign-off extraction and the first layout of run b1-1a,
for the nets chosen, the flag's stage and reset in every mode, the scan
hookup, the clock, timing and the masks. Each net tapped was evaluated
against the function the plan claims (the STATUS decode at all 4096
addresses, the gate enables over every state of their cones), and the
change list applied to B0's netlist matched the RTL's next state and read
data with scan_en at 0 and 1, while a copy with the reset pin moved
failed. The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The read gate stood in series on the critical input of
       count_value[1]: 164.8 ps of setup at SS in B0, 74.5 ps in run
       b1-1a, below B0's worst path of 77.0 ps.
     - medium
     - The flag joins input A of the NOR2 ahead (237.4 ps in B0) through a
       spare NOR2 and AO22, and the critical input keeps its path.
     - Run b1-1b: setup at SS +76.6 ps, on B0's worst path.
   * - C2
     - The chain link was taken by distance alone, so chain 14 became the
       only 863-bit chain, and a link on a gated leaf could hold by 8.6 ps.
     - medium
     - The link is taken on a shortest core_clk chain between two stages
       on free-running leaves. Chain 16 goes from 861 to 862 stages.
     - Run b1-1b: shift hold +25.4 and +17.2 ps at FF on the new links;
       scan shift through all 20 chains.
   * - C3
     - The 48-load reset branch reached M7 in B0 and is rerouted whole, so
       M7 and V6 changed.
     - low
     - A tapped branch is chosen by distance plus its pins' half
       perimeter (net4276, 19 loads).
     - Run b1-1b: V1 to V5 and M2 to M6 changed, M7 and above unchanged.
   * - C4
     - The frozen table held no layer, so only the build's GDS comparison
       guarded M1, M8 and M9.
     - low
     - The frozen table holds V7, M8, V8 and M9. M1 is left to the GDS
       comparison, because the sign-off command counts each new V1
       landing inside a cell's M1 pin as an M1 change.
     - Frozen check, 8 of 8 items; layer_diff with M1 held.
   * - C5
     - The kit has no antenna rules, so the new nets of up to 35 µm on M2
       to M6 are not checked for antennas.
     - low
     - None possible in this kit. Listed as unchecked in run b1-1.
     - --
   * - C6
     - The chain listing's header said the flop inverts through its AO22,
       where the inversion is at its QN.
     - note
     - Worded again.
     - --
   * - C7
     - The generator finds the gate enables, the reset and the scan enable
       by structure alone, so a rebuilt base could be tapped wrongly
       without an error.
     - note
     - Kept. The equivalence check against the resynthesized RTL proves
       every tap, and the generator evaluates the STATUS decode, whose
       structure synthesis can change most.
     - Sign-off equiv and rtl checks on frp-b1.

Five findings on release 1.4 were answered with B1, as given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R10
     - The README's power-by-unit table had five cells in its Hold buffers
       row, with release 1.1's hold buffer count in a power column, and a
       five-column rule under a four-column header.
     - low
     - The table is mended, with B0's and B1's columns beside release
       1.3's and 1.1's.
     - README, run b1-1b and release 1.4's run.
   * - R11
     - B0's core_clk insertion at SS stood at 322.0 ps (own clock report
       on the flow's extraction), 326.0 ps (own report on the sign-off
       command's extraction) and 330.9 ps (tree stage, wires estimated
       from placement).
     - medium
     - The clock report names its extraction, and reads a sign-off run's
       SPEF of its corner when CLOCK_SIGNOFF names the run, after
       checking the DEF's SHA-256. make signoff passes each build's run,
       and the targets table gives the sign-off figure for every build.
     - runs/clock-extraction.txt; the clock report's selftest refuses a
       run of another DEF.
   * - R12
     - register_groups.py put each register under a clock by its name, so
       64 core-side lane registers stood under rx_clkN.
     - medium
     - Each register's clock pin is traced through buffers, gates and the
       clock muxes' functional input to its port. The lanes' read
       pointers and write pointer synchronizers (16 per lane) are on
       core_clk.
     - runs/lp-5-register-groups.txt; the selftest fails on the old name
       rule.
   * - R13
     - B0's spare flops are DFFHQNx1 without scan, so each that joins a
       chain takes an AO22 and a scan_en inverter.
     - low
     - For the next base, SDFHx1 spares (see below). B0 stays as it is.
     - Run b1-1b, the measured case.
   * - R14
     - Only 38 of B0's 187 DRC windows had been drawn.
     - medium
     - Eight more draws on B0 (139 of 187 windows over nine draws) and
       sixteen more on B1 (161 of 187 over 17, the union over both
       builds). Each of the 15 windows that B1's changed shapes touch was
       drawn on B1 at least once, one of them (c7r7) only by seed 14. No
       draw found a judged marker.
     - runs/b0-drc-windows.txt, runs/b1-drc-windows.txt.

The spare flop of the next base was compared on B1's hookup. An SDFHx1 is
0.365 µm² against 0.292 µm² for a DFFHQNx1, and joins a chain by its own SI
and SE pins, where B1's flop took an AO22 (0.131 µm²) and an INVx2
(0.058 µm²) and three more nets. With SDFHx1 spares the 164 flops of a base
like B0 would grow by 12.0 µm² (0.07% of the core), and each flop put on a
chain would save 0.19 µm² of spares and two cells of its island. The new
links' hold at FF in shift mode was +25.4 ps into B1's flop, behind the
AO22, and +17.2 ps out of it; an SDFHx1 has no gate ahead of its SI, so
its incoming link would lose the AO22's delay and may take a spare
buffer. The functional path is not lengthened in either form, since the
SDFHx1's multiplexer is inside the cell. The next base should carry
SDFHx1 spares with their SE on scan_en and SI tied, and keep the AO22
count for logic.

===========================================================================
Compact Derivative C0
===========================================================================

C0 lays release 1.5's function out anew in a smaller outline, as a base
with scan spare flops (specification, section "Compact Derivative C0").
The area and routing plan below was written from base B0's stage
databases before C0's first layout and reviewed, with B0's reports, the
flow's scripts and the plan alone, for the area budget, the macro and
channel plan and the routing demand beside the column. The outline and
settings given here are those after the review's findings.

Area Plan
=========

The outline is fixed at a core of 94.770 x 149.040 µm (1,755 sites by 552
rows) and a die of 99.090 x 153.360 µm, 15,196 µm² against the slice's
17,399 µm² (12.7% less), at a height of 1.55 widths. It is held in C0's
settings file and checked by the floorplan check. B0's synthesized
netlist and macros with C0's spares (138.9 µm², 1% of the smaller core)
fill 64.4% of C0's core, against 56.1% of B0's.

B0's standard-cell area grew from synthesis to its final layout as the
following table gives (runs/b0-area-sources.txt, from
scripts/area_sources.tcl). The growth is given in points of C0's core
(14,124.5 µm²).

===================================== ========= ======= =================================
Source                                µm² in B0 Points  In C0's outline
===================================== ========= ======= =================================
Scan swap, DFFHQN to SDFH             1,094.7   7.75    unchanged, one flop per register
Taps and end caps                     82.7      0.59    about 3% fewer end caps
Repair buffers, placement and tree    319.8     2.26    shorter wires, about 10% fewer
Resizing and remapping by repair      90.6      0.64    unchanged
Synthesized logic removed by repair   -35.5     -0.25   unchanged
Clock tree buffers, lane data delays  219.7     1.56    about 9% fewer on the smaller area
Hold buffers (shift only 2.4)         44.8      0.32    unchanged, set by the macros' hold
Port and scan-out buffers             36.7      0.26    unchanged
Tie cell copies                       23.6      0.17    unchanged
Spares and their ties                 161.5     1.14    138.9 µm², 1% of C0's core
===================================== ========= ======= =================================

B0 stood at 61.9% of its core once the flops carried scan, without the
spares, and at 67.7% in its final layout. The same netlist stands at
71.2% of C0's core after the scan swap and at about 77% after routing. The
shorter outline removes only the wire-driven part of the growth, about
60 µm² or 0.4 points, because the scan swap and the sizing of the logic
do not depend on the outline. The placement stage's density rule gives
about 0.79 of the free rows to the cells, against 0.65 in B0 (target
0.66), and timing-driven repair added 4.3% of area during B0's global
placement, so C0's density target keeps 0.03 above the fill.

Macro and Channel Plan
======================

The column of four banks keeps its height of 137.28 µm and its place in
the data flow: lanes, aligner, VC tracker and completion queue west of
it, reader, decoder and filters east, the trace packer at the east pins.
It leaves 6.48 µm of rows below it and 5.28 µm above it, against 8.64 and
10.14 µm in B0. The column's west edge follows the split of cell area
(west share 0.227 of the free width) and lies about 20.6 µm from the
core's west edge, against 22.7 µm. The hold channels of 4.32 µm at both
pin edges and the macro halos stay as in B0, so each macro input keeps
room for its hold buffers. The lane regions (8.97 x 24.03 µm in B0) keep
their size and density of 0.55.

Routing Demand
==============

B0's global route was repeated on its clock tree database
(runs/b0-route-demand.txt, from scripts/route_demand.tcl). 584 nets cross
the column with pins on both sides: 55 write data nets, 71 read data
nets, 14 write and 10 read address nets (7 bits each), 9 bank enable
nets (8 bits), 75 clock nets and 350 other nets. Over the column M4 is
41.5% used and M6 27.8%, and no gcell of B0 was over its tracks after
rerouting. Scaled to a core of C0's area with the same wires in every
strip, no strip exceeds its tracks, but the rows above and below the
column, where the wires that go round its ends run, would fill M4 to 94%
and M6 to 87% at a height of 1.50 widths, with 9.33 µm of such rows. The
core therefore keeps 149.04 µm of height and 11.76 µm of end rows.

Judged at placement and global route, C0 must show no overflow and
setup at SS within about 5% of the period (44 ps) before detailed
routing starts.

The review's findings (A1 to A6) and one found on C0's first layout (A7)
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A1
     - At a height of 1.50 widths (core 96.282 x 146.610 µm) the column
       leaves 4.32 µm of rows below it and 5.01 µm above, against
       18.78 µm in B0, so the wires round its ends would be packed about
       twice as densely: 505 of 957 M4 gcells and 417 of 928 M6 gcells in
       those rows over their tracks with B0's wires. B0's first global
       route pass also overflowed before rerouting cleared it.
     - high
     - The core keeps 149.04 µm of height (94.770 µm wide, 1.55 widths),
       with 11.76 µm of end rows, the most that the die area of
       15,200 µm² allows at about 1.5 widths. Keeping B0's height
       (90.450 x 156.060 µm) would have made the die 1.69 widths tall.
     - First layout of C0: global route overflow and congestion.
   * - A2
     - The placement stage's density rule gives 0.80 for C0, not the
       plan's 0.77, which was the utilization after routing. In B0,
       timing-driven repair raised the least density that the placer
       could reach (0.666) above its target of 0.66.
     - high
     - The density margin is a setting, 0.03 in C0's settings file.
     - First layout of C0: the placement density line of the placement
       log.
   * - A3
     - The static drop margin shrinks: B0 drops 11.83 mV against 12.6 mV,
       and C0 carries the same power on a smaller grid with the same strap
       pitches, about 13.6 mV by scaling.
     - medium
     - None before the layout. If the drop exceeds 2.0%, the M8 and M9
       straps, which carry power only, go to half their pitch.
     - Sign-off IR check on C0.
   * - A4
     - The column's west edge rounds to the next macro pitch for B0's west
       share of 0.2273, so the strips of the first estimate were off by
       0.43 µm.
     - low
     - The plan gives the edge as about 20.6 µm. The floorplan report of
       C0 gives the placed value.
     - C0's floorplan report.
   * - A5
     - B0's mix keeps two AO22 and one inverter in each island as scan
       multiplexers of its DFFHQN spares. With SDFHx1 spares they are
       idle: 19.0 µm² over 42 islands, and only 134 spare flops.
     - low
     - Two AO22, one inverter and three SDFHx1 in each island, 48
       islands: 152 spare flops and 138.9 µm² (0.98%). ECO 1's change
       made from such spares (8 flops, 8 NOR2, 8 AO22) still takes four
       islands.
     - Floorplan check, utilization of spare cells.
   * - A6
     - Several figures of the first plan were wrong: 64.7% for 64.5%, the
       placement repair of 293.4 µm² at the placement stage for 299.1 µm²
       at final, the clock tree stage's repair (20.7 µm²) and the logic
       removed by repair (-35.5 µm²) left out, 6% fewer end caps for 3%,
       the scan swap figure with spares against one without, B0's
       placement density of 0.68 for 0.66, and nets counted as bits.
     - low
     - Corrected in the plan above.
     - runs/b0-area-sources.txt, runs/b0-route-demand.txt.
   * - A7
     - Found on run c0-1: C0's clock trees hold 1,843 buffers against
       B0's 961 for the same 15,033 sinks, 596 of them BUFx4 against 15.
       Most leaves drive 5 to 12 registers in C0 and 12 to 17 in B0. The
       tree builder notes that its leaves drive up to 40 pins where the
       rows have room, and C0's rows are filled to a placement density of
       0.82 against 0.66. The clock network draws 4.73 mW against 4.37,
       and hold buffers rise from 613 to 886 (macro pins 365 to 477,
       register to register 80 to 172), 0.44 mW against 0.30. Insertion
       at SS is 306 ps against 326 ps.
     - medium
     - None in release 1.6: power on the workload is 47.96 mW against the
       goal of 48.2 mW, and every clock target holds. No run has tested
       the row fill as the cause. Room for the leaves (a lower placement
       density near register clusters, or a wider outline) is the next
       step if the power margin of 0.24 mW must grow.
     - runs/c0-power.txt, the clock tree stage's report of run c0-1,
       and the hold buffer report of C0 and B0.

Four findings on release 1.5 were answered with C0, as given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R15
     - scripts/layer_diff.py stands in for the sign-off frozen check on M1
       for B1, but no run showed it failing.
     - medium
     - make layer-diff-selftest compares B0's GDS with itself (pass) and
       with copies holding one M1 rectangle away from every M1 shape, one
       M8 strap moved by 0.4 µm, and both, each of which fails on exactly
       the changed held layers. B1's build and the selftest share one list
       of held layers. The README's open items say that the frozen check
       leaves M1 out, why, and what stands in.
     - make layer-diff-selftest in CI and make signoff.
   * - R16
     - The floorplan check accepted a spare stage whose A1 comes from a
       tie cell, and the capture test saw a miswired multiplexer only
       where functional and scan data differ.
     - medium
     - The floorplan check takes every spare_* flop as a spare, and judges
       a spare SDFH on a chain by three items: SE traced to scan_en, SI
       from the stage before it in the listing, QN to the stage after it.
       On a copy of run c0-trial with the spare's SE tied, the check fails
       on that item alone, and the shift and capture tests fail on chain 9
       alone. SI and QN faults were not tried on a copy.
     - make c0-trial-spare-selftest in C0's trial own checks.
   * - R17
     - register_groups.py ran for the low-power revision only.
     - low
     - It runs on C0 (runs/c0-register-groups.txt), leaves spare flops
       out, and expects release 1.1's registers and the loss flag; its
       selftest fails on a count one over, keeps a renamed core_clk
       register on core_clk, and fails on a register moved under another
       counter's gate.
     - make c0-register-groups in make signoff.
   * - R18
     - CI took 18 min 41 s of the 20 asked at release 1.5.
     - low
     - CI keeps every test and adds C0's placement, checks, early sign-off
       and proof and the layer comparison's selftest; the README gives its
       steps and its time on a clean clone.
     - The README's status.

===========================================================================
Low-Power Revision D0
===========================================================================

D0 recovers power in C0's outline, with C0's pins and function. The power
plan below was written from C0's sign-off power table, its register
groups and a count of enable shares on the RTL during the workload run,
and was reviewed with D0's synthesis, its tree-stage runs and two trial
layouts that finished while the review went on. The plan and settings given
here are those after the review's findings, which were fixed before run
d0-1.

Clock Trees
===========

Finding A7 of C0 was tested first (runs/d0-a7.rst). The tree builder's
skew bound of 15 ps, which every build takes, is met in C0's fuller core
by clusters over half of B0's span, 15.5 µm against 29.8 µm, with a buffer
below most clock gates. C0's netlist with the bound at 40 ps, half the
limit of 80 ps, and nothing else changed (run e3) builds B0's tree: 938
buffers against C0's 1,843 and B0's 961, 16.8 registers per leaf against
10.0, and 171 hold buffers at the tree stage against 332, with 309.5 ps of
insertion at SS. D0 takes the bound of 40 ps and a slew aim of 80 ps,
because with its clock gates the bound of 15 ps put insertion at 389.7 ps
at SS.

Power Plan
==========

C0 draws 47.957 mW on the workload, and D0's goal is 46.2 mW, so at least
1.76 mW must be recovered. A register's clock pin costs about 1.41 µW on
core_clk and 1.27 µW on a lane clock at 1.125 GHz and 1.0 GHz, and a gate
about 0.75 µW with its load on the tree. Each free-running group of C0 is
given in the following table with its enable, the enable's share of cycles
on the workload, the saving expected and the way taken.

=============================== ===== ========= ====== ====== ======================================
Registers                       Count Enable    Share  mW     Way
=============================== ===== ========= ====== ====== ======================================
VC drop counts                  512   drop      0.000  0.674  inferred gates, enable made explicit
                                      pending
Protocol error and link abort   64    count     0.000  0.086  inferred gates, enable made explicit
counters                              pending
Deskew queue entries            792   push to   0.142  0.886  one RTL gate for each entry
                                      the entry
Lane FIFO words                 1,024 write to  0.120  1.080  none, rx insertion 162 to 186 ps
                                      the entry               with gates (limit 120 ps)
Timestamp stages, bits 47:4     132   change    0.063  0.161  none, finding D1
Decoder and trace summaries     288   change    0.308  0.249  none, finding D1
Configuration stages            252   change    0.003  0.270  none, finding D1
                                                to
                                                0.288
Trace output register           160   load      0.287  0.153  none, the enable reads trace_ready
Reader message count, VC        175   event     0.03   0.17   none, synthesis leaves them or
state, completion indices                       to            they come in pairs
                                                0.29
Pointers, flit and write data   344   every     0.85   --     none, no gain
                                      cycle     to
                                                0.96
Synchronizers, lane capture,    328   none      --     --     none, by design
filter pipeline
=============================== ===== ========= ====== ====== ======================================

The groups taken give about 1.65 mW by this estimate. The inferred gates
hold 15 registers or fewer each, the widest inferred group of release 1.3,
and each entry gate holds 33, within the RTL gates' 64 of the filters. The enables come from registers that reset clears
(the pending counts, the queue pointers and the synchronized lane
pointers), so no gate holds an unknown enable after reset.

Findings
========

The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Resolution
     - Check
   * - D1
     - Registers that loaded only on a change of their data (timestamp,
       summary and configuration stages) took their gate enable from a
       compare with their own value. In the four-state check of the
       netlist an unknown register kept its gate unknown, and the
       register never became known: 531 errors, and no STATUS read was
       answered. The RTL passed.
     - high
     - These groups load every cycle as in C0 (0.68 mW of the estimate
       given up). A load after reset would not mend it, because a
       register cleared in reset locks again on its first unknown data.
     - Four-state check on D0's synthesized netlist: PASS, no unknown
       cycle of trace_valid or trigger; the own checks on the layout.
   * - D2
     - The plan left out the deskew queue entries and totalled 46.52 mW,
       over the goal.
     - medium
     - The plan above gives every group and its way; the layout's figure
       stands in the run record.
     - The sign-off power figure of run d0-1.
   * - D3
     - Each deskew queue entry has one ICGx1 gate for 33 registers, with
       buffers below every gate and spans up to 47.8 µm, against release
       1.3's widest inferred group of 15 registers.
     - medium
     - Tried and taken back. Three gates for each entry, eleven registers
       to a gate (72 gates), gave a core_clk tree of 12 levels with
       65,608 µm of wire, 4.851 mW in the clock network and 46.643 mW in
       all, over the goal. One gate for each entry gives 45.898 mW (run
       d0-1). The entry gates follow the RTL's own gates, such as the
       filters' 64-register gates, and synthesis keeps its groups to 15.
     - The sign-off power figure of run d0-1 and its trial.
   * - D4
     - The proof against C0's RTL takes D0's package, so any other change
       in it would go unseen. The proof holds scan_en at 0.
     - medium
     - make d0-package-check fails unless the packages differ in
       IDENT_BASE alone, and fails on a copy with MARK_WORD changed. Both
       proofs are release checks. Shift through the gates is left to the
       scan shift and capture tests.
     - make d0-package-check, make d0-rtl-equivalence.
   * - D5
     - core_clk insertion was 391.9 ps at SS with a slew aim of 70 ps on an
       early D0 netlist, and 389.7 ps with 80 ps on the final one.
     - low
     - The builder's skew bound of 40 ps with a slew aim of 80 ps, found as
       A7's cause (run d0-a7): 327.6 ps at the route stage.
     - Own clock report on the sign-off extraction (run d0-1).
   * - D6
     - The plan timed the gate enables by the synthesis estimate alone.
     - low
     - Read from run d0-1 on the sign-off extraction
       (scripts/path_classes.tcl): the RTL gates' enables, the queue entry
       gates among them, meet setup at SS by 143.3 ps and hold at FF by
       72.3 ps, the inferred gates' by 138.8 ps and 60.4 ps.
     - Run d0-1.
   * - D7
     - The lane FIFO trial stopped in the tree stage's lane step, which
       expects a buffer below each lane's clock mux, before its report.
     - low
     - The tree builder's own latencies decide it (162 to 186 ps against
       120 ps, 64 to 79 ps above D0's lanes). The trial is not repeated.
     - The tree builder's log of make d0-lane-trial.
   * - D8
     - The qualified lane crossing and scan through the entry gates were
       sound by reading but not run.
     - low
     - None.
     - The sign-off crossings check and the own scan shift and capture
       tests on run d0-1.
   * - D9
     - Coverage and mutant results came from an earlier patch.
     - low
     - Run again on D0's final RTL by the sign-off command.
     - The sign-off coverage and mutants checks of run d0-1.

Four findings on release 1.6 were answered with D0, as given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Resolution
     - Check
   * - R19
     - runs/c0-power.txt headed its table with 27.957 mW, while the
       sign-off figure of the same run is 47.957 mW.
     - medium
     - scripts/power_breakdown.py reads the sign-off figure and the
       configuration's macro adders, and its header gives the table's
       total, the figure and the difference with its cause. It fails when
       the figure is missing or when the two disagree by more than the
       adders explain. C0's and B0's breakdowns were written again.
     - make power-report-selftest: a report without the figure and one
       with the figure 2.5 mW high are refused.
   * - R20
     - The selftest of the chained spare check faulted only the spare's
       SE.
     - medium
     - Two more copies of the trial's DEF: the spare's SI from two stages
       back, and its QN driving the stage after next. Each fails its own
       SI or QN item and the chain link count, and nothing else.
     - make c0-trial-spare-selftest.
   * - R21
     - make signoff took 2 h 21 min for seven builds, one after another.
     - low
     - The layouts build two at a time and the sign-off runs go two at a
       time, each at its fixed thread counts, with D0 as the eighth build.
       On a fresh clone the layouts took 21 min and the sign-off runs 76 min
       on a loaded machine, 2 h 14 min in all with the own checks, and
       every hash equal to the serial run's.
     - The release record of release 1.7.
   * - R22
     - 19 of C0's DRC windows, half or more over the macros, were never
       drawn.
     - low
     - scripts/drc_windows.py gives each never-drawn window's area outside
       the macros and whether a draw reaches it: five were missed by
       chance, and 14 hold 2.8% to 12.6% outside the macros, where no
       draw went. D0's windows are given the same way.
     - runs/c0-drc-windows.txt and runs/d0-drc-windows.txt.

===========================================================================
1.25 GHz Grade of D0
===========================================================================

The grade takes D0's RTL, outline, pins and settings to a core_clk period
of 0.8 ns. Its plan was to start from D0's settings, read every path class
at the tree stage, and change placement, sizing or the tree only where a
class fell short, with an RTL change only where none of those could close
a path. The starting point met every class (runs/d0g-start.rst), so the
grade keeps D0's RTL, apart from IDENT's base part, and D0's settings,
apart from the period and the ECO's hold rounds.

Timing at 0.8 ns
================

The port budgets stay in ps, so the interface paths lose the whole
88.9 ps. Synthesis met its own estimate at 800 ps with 1 ps to spare, and
the tree stage held +25.7 ps at SS. The worst class at every stage is
trace_ready into the output queue: its budget counts from a register
whose clock arrives 37.6 to 40.3 ps after the capture register's, and
five of its eight cells are the port buffer and delay cells, with 2.6%
of the path in wire. The final layout meets setup at SS by 41.2 ps there.
The reader's message select (14 cells) and the VC tracker's pointer
update (14 to 17 cells) are limited by logic depth and keep 90 ps and
more. No class has more than a quarter of its delay in wire.

The grade's core_clk tree is one level shallower than D0's with the same
settings (4 to 6 cells between the clock mux and a register, against 6 to
7) and has more, smaller leaves (434 BUFx4 against 85). Its insertion is
295.2 ps at SS on the sign-off extraction, 54.8 ps below the limit, with a
skew of 51.8 ps (runs/d0-insertion.txt). One level is worth about 30 ps
here.

Findings
========

The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Resolution
     - Check
   * - F1
     - The first layout held +1.6 ps of hold slack at FF in the shift
       mode, from rx_rst_n into lane 0's reset synchronizer, and an ECO
       margin of 5 ps left it there. The ECO reads the SDC before the
       extraction, so the tester budget's reference register is chosen on
       unloaded wires, and the end read +5 ps or more in the ECO.
     - medium
     - For the grade, a hold round at FF in each mode follows the usual
       ECO rounds, in a one-corner session that reads the SDC again on the
       extracted wires (FRP_ECO_HOLD_CORNERS), with a margin of 5 ps.
       Every other build leaves the setting empty. The worst hold slack is
       +10.1 ps at FF in both modes (runs d0g-2 and d0g-3).
     - The sign-off slack check of the grade's release run.
   * - F2
     - The grade needs 1,187 hold buffers against D0's 659 on nearly the
       same netlist.
     - low
     - The shorter register tree puts the macros' clock 3.6 ps after the
       registers that drive them, where in D0 it was 6.9 ps before, and
       the BUFx4 leaves add local skew, so the macro pins take 579 buffers
       against 273 and register to register paths 285 against 159. The
       data paths are the same cells. The buffers draw 0.503 mW, 4.5 mW of
       the power limit is left, and they are kept (run d0g-1). An earlier
       macro clock was not tried.
     - make d0-1g25-hold-buffers; the power breakdown (runs/d0g-power.txt).
   * - F3
     - The other builds' ECOs read the SDC before the extraction as well,
       and their thinnest shift hold ends may share F1's cause.
     - low
     - None. Their layouts are released and every one passes the sign-off
       slack check.
     - The sign-off slack checks of each release run.
   * - F4
     - The grade draws 46.68 mW against D0's 45.50 mW, while the core
       clock is 11% faster. The macros' figure rests on their typical-only
       view and rises by 0.3%.
     - low
     - The power outside the macros rises by 8.0% (15.51 against
       14.36 mW), of which the clock network 0.53 mW and the hold buffers
       0.24 mW. The lane receivers keep their 1.0 GHz clocks. Macro power
       remains an estimate.
     - The sign-off power check and runs/d0g-power.txt.

Three findings on release 1.7 were answered with the grade, as given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Resolution
     - Check
   * - R23
     - The README had grown to 39 KB with ten-column tables, and its
       reader had to pass seven older releases to find the newest.
     - medium
     - The README leads with the current builds (the grade, D0 and release
       1.1 as the slice's reference) in three-column tables with each
       figure's run, and the older releases and their full tables moved
       whole to the frp Release History.
     - Reading of the README against the release history.
   * - R24
     - D0's settings gave 800 tree buffers against 1,623, the README and
       run d0-1 843 against 1,843.
     - low
     - 843 counts all five clocks and 800 core_clk alone, at the tree stage
       and in the final layout alike. The 1,623 of D0's layout at a bound
       of 15 ps has no surviving log, and the documents say so. Each count
       now names its stage and clocks.
     - make leaf-histogram STAGE=final on D0's and C0's final layouts.
   * - R25
     - D0's insertion moved between 298 and 392 ps with small netlist
       changes, and release 1.7's 325.3 ps came from one layout.
     - medium
     - runs/d0-insertion.txt gives every D0 layout's and the grade's
       insertion at the tree stage, on the flow's extraction and on the
       sign-off extraction: the tree stage came within 4.4 ps of sign-off
       on every layout with both. The grade holds 295.2 ps, 54.8 ps below
       the limit, through its shallower tree. A netlist that builds D0's
       depth again would leave about 25 ps, an estimate from the step
       between the two trees.
     - make insertion-table and its selftest.

1.4 GHz Grade of D0
===========================================================================

The grade takes D0's RTL, outline and pins to a core_clk period of
0.714 ns, with the 1.25 GHz grade's settings as its starting point. Its
starting point met every path class at the tree stage (runs/d0h-start.rst),
so the grade keeps D0's RTL apart from IDENT's base part, and no RTL change
was made. Its settings differ from the 1.25 GHz grade's in the period, the
macros' clock and two ECO settings (flow/frp_d0_1g4.mk).

Timing at 0.714 ns
==================

The port budgets stay in ps, so the interface paths lose 86 ps against the
1.25 GHz grade. The tree stage's repair, mostly by Vt swaps, held every
class at 22 ps or more at SS. The worst class at every stage is trace_ready
into the output queue, whose 400 ps budget counts from a register clocked
30 to 46 ps after the capture registers. It meets setup at SS by 18.8 ps
at sign-off. The reader's message select (17 cells) and the VC tracker's
pointer update (14 cells) keep 77 ps and more at the tree stage.

Findings
========

The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Resolution
     - Check
   * - H1
     - The first layout missed setup at SS by 23.9 ps on trace_ready's
       paths at sign-off, while the flow's ECO had found none. The shift
       round's hold repair, which goes on to about 10 ps past its margin,
       had swapped the port buffer for a slower one and added hold
       buffers on those paths, and the rounds after it time FF alone.
     - high
     - For the grade, trace_ready's fanout is kept out of the shift
       round's hold repair (FRP_ECO_SHIFT_KEEP_INPUTS), and every ECO
       round reads the SDC on the extracted wires
       (FRP_ECO_SDC_ON_EXTRACTION). Setup at SS is +18.8 ps and shift
       hold passes at sign-off (runs d0h-1, d0h-6 and d0h-7).
     - The sign-off slack check of the grade's release run.
   * - H2
     - The 1.25 GHz grade's macros trailed the registers that drive them
       and needed 579 hold buffers at their pins (finding F2).
     - medium
     - The bank clock gates hang on a BUFx16f of their own two tree
       levels up (FRP_MACRO_CLOCK_EARLY), with a BUFx2 ahead of it
       (FRP_MACRO_CLOCK_DELAY), so the macros lead the register mean by
       35 to 45 ps at SS on the sign-off extraction and core_clk spreads
       over 65.7 ps with them. The macro pins need 141 hold buffers and
       the layout 582 in all, against 277 and 664 with the builder's tree.
       Without the BUFx2 (release 1.9) the lead of 61 to 71 ps needed 23
       and 436, but spread core_clk over 91.1 ps against 80. Driving the
       macros from the gates, or hanging the gates on the net above, made
       the macros later or widened the register tree (runs d0h-2 to d0h-5
       and d0h-8).
     - make d0-1g4-hold-buffers and the own clock report over every
       core_clk sink.
   * - H3
     - Every other build's ECO leaves functional setup untimed after its
       shift round, in which the tester's budget is read before the
       extraction (finding F3).
     - low
     - None. Their layouts are released and pass the sign-off slack
       check, and the new settings stay empty for them, so their final
       DEF and GDS are unchanged.
     - The sign-off slack checks of each release run.
   * - H4
     - The flow's clock tree report counts the macros' read clocks among
       the core_clk sinks, so the grade's tree-stage spread of 79.6 ps is
       the macros' lead, not register skew.
     - low
     - The registers alone spread over 11.4 ps at that stage. The own
       clock report on the sign-off extraction leaves the macros out and
       gives their lead apart.
     - make d0-1g4-own-checks (clock report).
   * - H5
     - The grade draws 47.48 mW against the 1.25 GHz grade's 46.68 mW.
       The macros' figure rests on their typical-only view.
     - low
     - The power outside the macros rises from 15.51 to 16.26 mW, the
       clock network from 4.33 to 4.75 mW, and the hold buffers fall from
       0.50 to 0.05 mW. SLVT cells stay at 2.50% of the cells and 2.70% of
       the power outside the macros, against a cap of 28%.
     - The sign-off power check and runs/d0h-power.txt.

Three findings on release 1.8 were answered with the grade, as given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Resolution
     - Check
   * - R26
     - Design review IDs E1 to E4 were used by ECO 1's section and by the
       1.25 GHz grade's, so the README's references to E2, E3 and E4
       pointed to two rows each.
     - low
     - The 1.25 GHz grade's rows are F1 to F4, and every reference to
       them was changed. This section uses H1 to H5.
     - Search of the repository for the IDs.
   * - R27
     - Release 1.8's rebuild did not give SIGNOFF PASS at every build in
       one make signoff run, because a sign-off run was killed for
       memory while other work ran beside it.
     - high
     - Each sign-off run's peak memory is measured over its process
       tree (scripts/peak_memory.py) and kept in runs/signoff-memory.txt,
       and make signoff sets the number of runs side by side from the
       largest peak and the machine's memory. Release 1.9's rebuild ran
       alone on the machine.
     - make signoff's exit status, its memory-NAME.txt files, and make
       peak-memory-selftest.
   * - R28
     - runs/d0-insertion.txt could only be made again on the machine that
       held the layouts of its runs.
     - medium
     - The release layouts that make signoff rebuilds are read from
       build/, and the rows of runs no longer on disk are a committed
       input (runs/d0-insertion-kept.tsv) that the generator checks and
       names. make signoff makes the table again at its end.
     - make insertion-table and its selftest on a fresh clone.

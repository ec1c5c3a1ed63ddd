..
   ===========================================================================
   design_review.rst
   Review findings of the frp architecture
   ===========================================================================

=================================
 frp Design Review
=================================

.. sectnum::
   :suffix: .

===========================================================================
Findings
===========================================================================

The architecture of ``frp`` was reviewed against its requirements before
design work. Each finding below was worked through the architecture with a
concrete case, and the frp Block Specification now carries its fix.
Findings R1 to R11 came from the first review, R12 to R15 from a second
reading of the architecture, and R16 from the derivation of the completion
queue bound. The testbench runs are named by their +test argument. A
cell reads "to be run" where the covering run or script does not exist
yet or has not passed, and no result is claimed for it.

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
     - +test=order, payload filters on back-to-back messages of every
       pair of lengths. To be run.
   * - R2
     - trace_ready is low in cycle 50 and high in 51 and 52. The fabric
       takes record R0 at the end of 51, a registered ready is seen only
       in 52, and R0 is presented again and taken twice. A fall of ready
       loses a record in the same way.
     - high
     - trace_ready goes unregistered to the output stage's load enable
       and the queue's pop, with a 464 ps budget. trace_valid and
       trace_data stay registered.
     - +test=order, trace_ready random in every cycle, every record once
       and in order, the missing ones equal to TRACE_DROPS. To be run.
   * - R3
     - The filters' configuration and counter gates open only on a write
       or a hit. Neither happens during reset, so a synchronous reset
       never reaches those registers. Hits and triggers are unknown after
       power-on, and a core reset in mid-traffic leaves old enables set.
     - high
     - The synchronized core reset is part of every clock gate's enable.
     - The four-state reset simulation (no control output unknown after
       reset) and +test=core_reset with filters configured. To be run.
   * - R4
     - core_rst_n pulses while the link runs. The lane FIFO read pointers
       reset while the write pointers hold, so stale words are popped,
       and the aligner waits for training that only a link reset brings.
       No trace or trigger follows until the link is reset.
     - high
     - The lane FIFO read sides and the aligner are reset by the link
       reset only. During a core reset the tracker discards flits, and
       afterwards each VC starts at its next first flit.
     - +test=core_reset, a first flit in the first cycle after the reset
       and every later message traced. To be run.
   * - R5
     - The filters hold about 28,000 of 45,000 cells. With the macro
       column in the middle, about 6,200 um² of cells fall into about
       8,200 um² east of it (76%) and only about 28% of the west side is
       used. The placer pushes filter cells west, and their 608-bit inputs
       then cross the column, where M6 is the only east-west layer.
     - high
     - The column is placed from the measured split of cell area, with
       its west edge near x = 24 um. Only the write bus, the low halves'
       read data and the read addresses cross it, and the read pointers
       stay with the tracker.
     - The first placement's density and congestion maps and the density
       on each side of the column, recorded in runs/. To be run.
   * - R6
     - A message starts at pointer 14 and writes slots 14, 15, 0 and 1,
       leaving the pointer at 18. A drop rebuilds the pointer from a
       4-bit start as 30, not 14. With the read pointer at 14 the ring
       then reads full, and every later flit of that VC is dropped.
     - medium
     - The message start is kept as the full 5-bit pointer.
     - +test=errors, a wrapping message dropped by overflow and by a
       protocol error and then more traffic on that VC, and the pipeline
       model. To be run.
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
       trace_ready low, answered once ready rises. To be run.
   * - R8
     - About 310 sinks per lane, an AO22 clock mux, one driver and eight
       leaf buffers take about 138 ps at SS with the late derate in RVT,
       against the lane clock's insertion limit of 120 ps.
     - medium
     - The lane clock mux, its tree and the matched data cells are LVT,
       at about 105 ps, and LVT is the first Vt given to synthesis.
     - The insertion and skew script on the clock tree and routed
       databases, and the lane offset report at SS and FF. To be run.
   * - R9
     - The capacity of one flit per core cycle needs the lanes clocked at
       0.889 ns, but the sign-off power check allows no clock faster than
       its constraint of 1.0 ns, and a 1.0 GHz link offers at most 889
       flits per 1,000 core cycles.
     - medium
     - The workload runs every clock at its own period and reports
       link_flits_per_kcycle. A second run clocks the lanes at the core
       period and reports flits_per_kcycle. Both are goals of the limits.
     - +test=workload and +test=capacity, with the sign-off bench, power
       and goals checks. To be run.
   * - R10
     - The trigger's internal budget of 384 ps would have to hold about
       300 ps of clock insertion as well as the clock-to-output delay.
     - rejected
     - No change. The port delays are counted from the mean core_clk
       arrival at the registers, so the insertion cancels for port
       registers near the mean, which sign-off holds to 30 ps in ASAP7.
     - Output setup slack in every sign-off timing run. To be run.
   * - R11
     - The leading lane's deskew queue holds four words at 2.1 ns of skew,
       which filled the depth of 4 first planned. The outline was to be
       sized before FILTER_COUNT was set, although one filter moves about
       650 um².
     - low
     - The deskew queue depth is 6. The outline is sized from the
       synthesis after FILTER_COUNT is set.
     - +test=training, lanes landing 0, 1 and 2 link cycles apart, and the
       outline figures in runs/. To be run.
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
       good message, and the messages model. To be run.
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
     - +test=queue_bound, configuration behind a full reader backlog. To
       be run.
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
     - A simulation of the capture sequence on the scan netlist. To be
       run.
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
     - +test=config, a read while a filter traces every message. To be
       run.
   * - R16
     - The completion queue bound counted at most 4 open flits on each of
       32 VCs, 128 in all, and concluded that pending reads never exceed
       129. With every pending read in a separate descriptor that count
       does not prove a depth of 128 by itself.
     - low
     - No change to the design. The specification's proof uses that VC 31
       is never open (at most 125) and that a fifth flit is never read (at
       most 94).
     - +test=queue_bound, which reaches 94 pending reads without a drop,
       and the pipeline model. To be run.

..
   ===========================================================================
   specification.rst
   Block specification of the flit reassembly probe
   ===========================================================================

=================================
 frp Block Specification
=================================

.. sectnum::
   :suffix: .

===========================================================================
Design
===========================================================================

The frp block is one debug slice of a server processor's coherent mesh.
A mesh stop mirrors one 128-bit flit per 1.0 GHz link cycle to the block
over four 32-bit source-synchronous lanes. The block reassembles the
interleaved messages of 32 virtual channels (VCs), decodes the header of
each message into a 96-bit summary, compares every message against
FILTER_COUNT programmable filters, and sends 160-bit trace records and eight
trigger lines to the rest of the debug system. It is built in ASAP7 at a
1.125 GHz core clock as one flat level, top module ``frp``, with about
50,000 placed cells and eight register-file macros.

FILTER_COUNT is a parameter from 4 to 12 with a default of 6. The default
was chosen at the first synthesis as the count that comes nearest 50,000
placed cells. Each filter adds about 3,820 cells. The following table
gives the two counts that bracket the target, from the record "First
synthesis of frp", section "Choice of FILTER_COUNT".

============  ==================  ============  ========================
FILTER_COUNT  Synthesized cells   Placed cells  Run
============  ==================  ============  ========================
5             41,974              46,745        synth-5, place-fc5
6             45,853              51,253        synth-6, place-fc6
============  ==================  ============  ========================

Data flows from west to east. Four lane receivers at the west pins capture
each lane on its own forwarded clock and pass the words through an 8-entry
FIFO into the core clock. The aligner removes the skew between lanes with a
deskew queue per lane and forms one flit when every lane has a word. The VC
tracker keeps a 16-slot ring for each VC in the reassembly buffer, writes
each flit into its ring and, when a message is complete, pushes a
descriptor into the completion queue. The reader takes descriptors in
completion order, reads up to four flits of each message out of the
buffer's four banks into a 512-bit message register, and releases the
message's slots. The header decoder turns flit 0 into the summary, and the
filters compare the summary and the message register with their match
values under their masks. The trace packer builds a record for every
message that a tracing filter hits and drives the trigger lines. A
configuration unit beside the filters executes the one-flit packets that
software sends on VC 31 and returns read responses on the trace output.
The timestamp register sits at the north pins.

Nothing after the lane FIFOs ever stalls. The tracker accepts one flit in
every core cycle, the reader retires at least one flit in every cycle in
which it has work, and the output queue drops a record rather than hold
the pipeline, so throughput and trigger timing do not depend on the trace
fabric.

The units, their modules and their clocks are listed in the following
table. Every module stands in a file of its own name. SRAMs, clock gates,
clock muxes and synchronizers are instantiated only inside their wrappers.

=========================== ========================== ===================
Unit                        Module                     Clock
=========================== ========================== ===================
Lane receiver (4)           ``frp_lane_rx``            rx_clkN, core_clk
Aligner                     ``frp_align``              core_clk
VC tracker                  ``frp_vc_tracker``         core_clk
Completion queue            ``frp_completion_queue``   core_clk
Reassembly buffer           ``frp_reassembly_buffer``  core_clk (gated)
Reader                      ``frp_reader``             core_clk
Header decoder              ``frp_header_decoder``     core_clk
Configuration               ``frp_config``             core_clk
Filter (FILTER_COUNT)       ``frp_filter``             core_clk (gated)
Trace packer                ``frp_trace_packer``       core_clk
Macro wrapper               ``frp_sram_128x64``        gated core_clk
Clock gate wrapper          ``frp_clock_gate``         any
Clock mux wrapper           ``frp_clock_mux``          any
Synchronizer wrapper        ``frp_sync``               any
=========================== ========================== ===================

===========================================================================
Clocks
===========================================================================

The block has six clock inputs. Their names are used unchanged by the
constraints, the limits and every script, as given in the following table.

=================== =========== ======================= ==================================
Clock               Period      Source                  Registers
=================== =========== ======================= ==================================
core_clk            0.8889 ns   chip clock tree         aligner and every unit after it,
                                                        lane FIFO read sides
rx_clk0 to rx_clk3  1.0 ns      forwarded with lane N   capture flops and FIFO write side
                                                        of lane N
scan_clk            10 ns       tester                  every register, in scan shift only
=================== =========== ======================= ==================================

The four lane clocks come from the mesh PLL and are asynchronous to
core_clk and to each other. No path joins two lanes. Every functional clock
passes a clock mux wrapper (``frp_clock_mux``) whose select is scan_mode,
so that scan_clk clocks every register in scan shift. The eight bank clocks
and the filters' clocks are gated by ``frp_clock_gate`` cells whose test
enable is scan_en.

===========================================================================
Modes
===========================================================================

The block has two timing modes. In ``func`` scan_mode and scan_en are 0 and
core_clk and the four lane clocks run. In ``shift`` both are 1 and only
scan_clk is defined. Capture between shifts is not a separate timing mode.
It uses the functional paths of one clock domain at a time, as the scan
capture procedure in the section on scan prescribes.

===========================================================================
Resets
===========================================================================

Two resets enter the block, both active low and asynchronous at the pins.
Each is synchronized into every domain that it drives by a two-stage
``frp_sync`` and then applied synchronously, because the ASAP7 scan flop
has no asynchronous reset. Assertion and release both reach the logic 2 to
3 cycles of the domain's clock after the pin changes. The clocks must run
during reset, and each reset must stay low for at least 8 cycles of every
clock that it drives, so that the lane FIFO's write pointer reset value
passes the read side's synchronizer before the read side leaves reset.
Every filter clock gate's enable includes the synchronized core reset, so
the registers behind those gates are reset like all others. The bank
clock gates clock only the macros, which have no reset.

The synchronized resets and the logic they reset are listed in the
following table.

================ ============== ============ ====================================================
Reset            From pin       Clock        Resets
================ ============== ============ ====================================================
``lane_reset_n`` rx_rst_n       rx_clkN      FIFO write side of lane N
``link_reset_n`` rx_rst_n       core_clk     lane FIFO read sides and aligner, and aborts
                                             open messages in the VC tracker
``core_reset_n`` core_rst_n     core_clk     tracker, completion queue, reader, bank gate
                                             enables, decoder, configuration, filters, trace
                                             packer, timestamp register
================ ============== ============ ====================================================

Link reset alone
   While rx_rst_n is asserted the lanes write no word and show none, and
   both pointers of each lane FIFO are reset. The aligner empties its
   deskew queues and returns to the unaligned state. The tracker aborts
   every open message, counts it once and sets every VC to idle, as given
   in the section on the VC tracker. Messages that were already complete
   are read out, decoded, filtered and traced as usual. The
   configuration, the filters and every counter keep their contents. After
   the release the aligner waits for training.

Core reset alone
   Every register of the core_reset_n domain is cleared: every VC is idle
   with both pointers at 0, the queues are empty, every filter is disabled
   with its match, mask and counter at 0, and every status counter is 0.
   trace_valid and trigger are 0 during the reset and in the first cycle
   after it, and trace_ready is ignored. In release 1.1 a held trigger
   pulse ends when the reset reaches the logic. The lanes and the aligner keep
   running, so alignment survives a core reset. Flits presented to the
   tracker while ``core_reset_n`` is low are discarded without a count. A
   first flit presented in the first cycle after the release is accepted.
   A continuation flit of a message cut by the reset finds its VC idle and
   is counted once as a protocol error, by the state table.

Both resets
   Asserting both resets together is the power-on reset. The block is then
   unaligned, empty and unconfigured, and needs training.

No port accepts a transfer while the logic behind it is in reset. The
macros are not reset. Their contents are never read before being written,
because every pointer is reset.

===========================================================================
Ports
===========================================================================

The ports of ``frp``, in the order of the module header, are given in the
following table. Delays on core_clk are counted from the mean core_clk
arrival at the registers, and delays on a lane clock from that lane's clock
pin. Every port is driven by a BUFx4_ASAP7_75t_R and loaded with 4 fF in
the constraints.

===================== ===== ====== ========== ======= =============================================
Port                  Dir   Width  Clock      Edge    Timing and use
===================== ===== ====== ========== ======= =============================================
core_clk              in    1      \-         south   0.8889 ns
core_rst_n            in    1      async      south   core reset, active low
rx_rst_n              in    1      async      south   link reset, active low
rx_clkN (N = 0 to 3)  in    1      \-         west    1.0 ns, forwarded with lane N
rx_validN             in    1      rx_clkN    west    setup and hold 250 ps at the pin
rx_dataN              in    32     rx_clkN    west    setup and hold 250 ps at the pin
trace_valid           out   1      core_clk   east    registered, output delay 445 ps
trace_data            out   160    core_clk   east    registered, output delay 445 ps
trace_ready           in    1      core_clk   east    input delay 400 ps, not registered
trigger               out   8      core_clk   east    registered, output delay 480 ps
timestamp             in    48     core_clk   north   input delay 355 ps, port register
scan_clk              in    1      \-         south   10 ns, shift only
scan_mode             in    1      static     south   0 functional, 1 scan_clk in every clock mux
scan_en               in    1      scan_clk   south   shift enable, clock gate test enable
scan_in               in    20     scan_clk   south   chain inputs, 4 ns each side in shift
scan_out              out   20     scan_clk   south   chain outputs, 4 ns each side in shift
===================== ===== ====== ========== ======= =============================================

The scan inputs are unused in the RTL and the scan outputs are tied low
there. The chains are stitched in the layout.

===========================================================================
Link Format
===========================================================================

Flit and Link Header
====================

A flit is 128 bits, and lane k carries flit bits 32k+31 to 32k. A word is
taken only when rx_validN is high at the rising edge of rx_clkN. Words
with valid low are idle and are not written. Lane 3 carries the link
header, whose fields are given in the following table.

============ ========== ============================================
Bits         Field      Values
============ ========== ============================================
127:123      VC         0 to 31, VC 31 for configuration packets
122:120      class      0 to 5 legal, 6 and 7 illegal
119          first      1 on the first flit of a message
118          last       1 on the last flit of a message
117:112      reserved   ignored
111:0        payload    class dependent
============ ========== ============================================

A message is one to five flits. A one-flit message has both first and last
set. Messages of the six classes interleave freely across the 32 VCs, and
the flits of one VC arrive in order.

Training and Marker Words
=========================

After every link reset the mesh stop sends the training word TRAIN
(32'h5A5A_A5A5) with valid high on every lane for at least 16 link cycles,
then one marker word MARK (32'h3CC3_C33C) on all four lanes in the same
link cycle, then flits. The 16 cycles cover the reset release of the lane
domains (up to 3 link cycles) and of the core side (up to 3 core cycles)
with margin, so the marker is never sent into a lane that is still in
reset. The words of one flit may reach the pins up to two link cycles
apart.

===========================================================================
Lane Receiver and FIFO
===========================================================================

Each ``frp_lane_rx`` holds 33 capture flops (rx_validN and rx_dataN)
clocked by its lane clock at the pins. A captured word with valid high is
written at the next lane clock edge into an 8-entry FIFO of flops. The
write and read pointers are 4-bit counters kept in binary and in Gray
code, and only the Gray value crosses, through a 4-bit ``frp_sync``. Gray
counting changes one bit per step, as the reference describes for address
buses ("Cache Design Trade-offs for Power and Performance Optimization: A
Case Study", section "Gray Code Addressing"), so a pointer sampled in the
middle of a change reads as its old or its new value.

On the core side the head word is visible once the synchronized write
pointer differs from the read pointer, and a pop advances the read
pointer. A word that finds the FIFO full is discarded. This cannot happen
while core_clk is at least as fast as the lane clock and each pointer
crossing stays within its bound of 0.35 lane cycles (section "Sizes and
Margins"), because the aligner moves every visible word into its deskew
queue in the cycle in which it becomes visible. While either of its resets is asserted a lane writes and
shows no word.

===========================================================================
Aligner
===========================================================================

The aligner (``frp_align``) keeps a deskew queue of 6 words for each lane.
The head of a lane FIFO is moved into its queue in every cycle in which
the queue is not full. The cycle in which the last word of a message's
last flit is moved is called t0, and every latency below counts from it.
Because every lane FIFO empties into its queue as soon as a word is
visible, the skew between lanes is stored after the crossing and never
holds a lane FIFO.

In the unaligned state the head of each queue is discarded unless it is
MARK. When all four heads are MARK they are discarded together and the
aligner becomes aligned. In the aligned state one word of each queue is
popped whenever all four queues hold a word, and the four words form a
flit in the flit register in cycle t0+1. A link reset returns the aligner
to the unaligned state and empties the queues. The aligned state is
readable in STATUS.

===========================================================================
VC Tracker
===========================================================================

Pointers and State
==================

The VC tracker (``frp_vc_tracker``) keeps for each VC a 5-bit write pointer
wptr, a 5-bit read pointer rptr, the 5-bit pointer start at which the open
message began, a 3-bit flit count and a state (IDLE, OPEN or DROPPING).
The ring of each VC has 16 slots, and a pointer's low four bits give the
slot. The ring is full when wptr − rptr = 16 (mod 32). The message start
is kept as the full 5-bit pointer, so that a message that wrapped the ring
is restored exactly.

The tracker takes one flit per cycle from the flit register in cycle
t0+2. It selects the VC's entry out of 32, decides, and writes the entry
back in the same cycle, because the next flit on that VC can follow in the
next cycle. The read pointers stay beside the write pointers so that the
32-way select is local.

State Table
===========

In the table below F is the first bit, L the last bit, and E marks an
illegal flit, which is one with class 6 or 7, or one on VC 31 that is not
both first and last. To restore means wptr ← start, which discards the
open message's flits. A drop adds one to the VC's drop count and one to
the named global counter (PROTOCOL_ERRORS or OVERFLOW_DROPS). The full
test uses rptr before any release applied at the end of the same cycle,
and wptr after any restore in the same row. To start a message means: if
the ring is full, drop (overflow). Otherwise write the flit to slot
wptr[3:0], set start ← wptr and count ← 1, and increment wptr. The message
is then complete with length 1 if L is set, else the VC is OPEN. After a
drop the next state is IDLE if L is set and DROPPING otherwise. Every
combination of state and flit has exactly one row.

A bad flit on a full ring is a protocol error, not an overflow. The
ring-full test applies only to a legal first flit on an IDLE or DROPPING
VC and to a legal continuation with fewer than five flits written, so an
illegal flit or a sixth flit is counted in PROTOCOL_ERRORS whatever the
ring holds. A first flit on an OPEN VC never finds the ring full, because
the restore frees at least the one slot that the open message held.

.. list-table::
   :header-rows: 1
   :widths: 10 22 48 20

   * - State
     - Flit
     - Action
     - Counts
   * - IDLE
     - F, not E
     - Start a message.
     - overflow if full
   * - IDLE
     - F, E
     - Drop.
     - protocol
   * - IDLE
     - not F
     - Drop (a continuation without its first flit).
     - protocol
   * - OPEN
     - F, not E
     - Restore and drop the open message, then start a message.
     - protocol
   * - OPEN
     - F, E
     - Restore and drop the open message, then drop the new one.
     - protocol twice
   * - OPEN
     - not F, E
     - Restore and drop.
     - protocol
   * - OPEN
     - not F, not E, count = 5
     - Restore and drop (a sixth flit).
     - protocol
   * - OPEN
     - not F, not E, count < 5, ring full
     - Restore and drop.
     - overflow
   * - OPEN
     - not F, not E, count < 5, ring not full
     - Write the flit to slot wptr[3:0], increment wptr and count. If L is
       set the message is complete with length count and the VC is IDLE,
       else it stays OPEN.
     - none
   * - DROPPING
     - F, not E
     - Start a message.
     - overflow if full
   * - DROPPING
     - F, E
     - Drop.
     - protocol
   * - DROPPING
     - not F
     - Ignore the flit. IDLE if L is set, else stay DROPPING.
     - none
   * - OPEN
     - link reset
     - Restore. IDLE.
     - VC drop count and LINK_ABORTS
   * - IDLE, DROPPING
     - link reset
     - IDLE.
     - none
   * - any
     - core reset
     - Every VC IDLE, pointers and counters 0, flits discarded.
     - none

A flit is written only in a row that writes it, and the write request
register (bank, address and the 128-bit flit) is loaded at the end of
t0+2. A complete message loads the descriptor register with its VC, its
start slot start[3:0] and its length in the same cycle.

A release from the reader adds its length to the VC's rptr at the clock
edge that ends the cycle in which the reader presents it. Because the full
test in a cycle uses rptr before that cycle's release, a release and a
write on one VC in one cycle never conflict. The write sees the older,
smaller free count.

Protocol Errors
===============

The protocol errors are a continuation flit on an idle VC, a first flit on
an open VC (it ends the open message), a sixth flit, an illegal class, and
a flit on VC 31 that is not a one-flit packet. A first flit on an open VC
is itself a legal start and is kept unless it is illegal. The reserved
header bits are not checked. A message whose length is not legal for its
class is not a protocol error. It is traced with the summary's error bit
set.

Drop Rules
==========

Every drop discards the whole message. A drop restores the write pointer
to the message start, counts once for the message, and, if the dropped
flit was not the last, leaves the VC DROPPING so that the rest of the
message is ignored without further counts. Two drops on one VC in one
cycle add two to its drop count. The per-VC drop counts are 16 bits and
saturate. PROTOCOL_ERRORS, OVERFLOW_DROPS and LINK_ABORTS are 32 bits and
wrap.

A drop is decided in the flit's tracker cycle t0+2, but the counts are
added one cycle later to keep the adders off the 32-way select. The drop
count and the global counter therefore change at the second edge after
the decision, the edge that ends t0+3, and read the new value from t0+4.

Link Reset
==========

The tracker sees the link reset as ``link_reset_n``, 2 to 3 core cycles
after rx_rst_n falls. In the first cycle in which ``link_reset_n`` is low,
every OPEN VC restores its write pointer to the message start and counts
one drop in its drop count and in LINK_ABORTS, and every VC becomes IDLE,
including those that were DROPPING, which count nothing. Later cycles of
the reset find every VC idle and count nothing more.

A flit that is in the aligner's flit register in that first cycle is
discarded without a count, because the aligner can still hold one when the
reset arrives. If it continues an open message, that message is aborted
and counted with the others. If it is a first flit, its message is lost
without a count.

===========================================================================
Completion Queue
===========================================================================

The completion queue (``frp_completion_queue``) holds 128 descriptors of
VC (5 bits), start slot (4 bits) and length (3 bits) in completion order.
The oldest descriptor sits in a head register that the reader sees, and
the other 127 wait in a ring behind it. A descriptor that finds the queue
empty goes straight to the head register. A descriptor is pushed at the
end of t0+3 from the tracker's descriptor register, and the head is
visible to the reader in t0+4. The queue has no overflow handling, because
its occupancy is bounded as follows.

Bound on Pending Reads
======================

Let a message's read count be n = min(L, 4), the number of flits that the
reader reads, and let V be the number of VCs that can hold an open
message. VC 31 carries only one-flit packets and is never open, so V = 31.
Two quantities are bounded:

* W(c), the pending reads at the start of core cycle c, which is the sum
  of n over the descriptors in the queue plus the reads that the reader
  still has to perform for its current message.
* O(c), the reads owed, which is W(c) plus n of the descriptor in the
  tracker's descriptor register plus min(k, 3) for each open message with
  k flits written.

The bounds are W(c) ≤ 3V + 1 = 94 and O(c) ≤ 3V + 2 = 95. Each descriptor
in the queue carries at least one pending read, so the queue never holds
more than 94 descriptors, and the depth of 128 leaves 34 entries of
margin. If VC 31 could be open, V would be 32 and the bounds would be 97
and 98, which the depth still meets. With at most R reads per message the
same proofs give (R − 1)V + 1 and (R − 1)V + 2.

The proofs rest on three properties of the design:

1. The tracker processes at most one flit per cycle, and a message that
   completes in tracker cycle c pushes its descriptor at the end of cycle
   c+1.
2. The reader performs one read in every cycle c in which W(c) > 0. A
   descriptor pushed at the end of a cycle is visible in the next, and the
   reader starts the next message in the cycle after the last read of the
   previous one.
3. Nothing after the lane FIFOs stalls, so nothing delays either side.

Pending reads
   By property 2, W(c+1) = W(c) − 1 + p(c) while W(c) > 0, and W(c+1) =
   p(c) when W(c) = 0, where p(c) is the read count of the descriptor
   pushed at the end of cycle c (0 if none). Take any cycle c and let s ≤
   c be the last cycle with W(s) = 0, which exists because W is 0 after
   reset. Summing from s to c gives W(c+1) = p(s) + ... + p(c) − (c − s).
   The descriptors pushed from s to c belong to messages completed in
   tracker cycles s−1 to c−1, which processed at most c − s + 1 flits. A
   message with o flits processed before cycle s−1 and f ≥ 1 flits inside
   the window has n = min(o + f, 4) ≤ f + min(o, 3). A message with o > 0
   was open at the end of cycle s−2, and each of the V VCs has at most one
   open message, so the sum of the p terms is at most (c − s + 1) + 3V.
   Therefore W(c+1) ≤ 3V + 1.

Reads owed
   A flit changes O by at most +1. A written flit raises its message's
   term by at most one, both while the message stays open (min(k + 1, 3)
   − min(k, 3)) and when it completes into the descriptor register
   (min(k + 1, 4) − min(k, 3)). A first flit on an open VC removes the old
   message's term, and a drop or a link reset only removes terms. The push
   from the descriptor register into the queue leaves O unchanged. If W(c)
   > 0 the reader performs a read, so O(c+1) ≤ O(c). If W(c) = 0 the queue
   and the reader are empty, and the descriptor register's VC is idle,
   because its message completed in the previous cycle. O(c) is then at
   most 4 for the descriptor register plus 3 for each of the other V − 1
   VCs, or 1 for a packet on VC 31 plus 3 for each of the V VCs, which is
   3V + 1 in either case, and O(c+1) ≤ 3V + 2.

The pending-read bound of 94 is tight. It is reached by opening a
four-flit message on each of VCs 0 to 30 (three flits each), sending their
last flits back to back and then one-flit messages in every cycle. The
pending reads then stay at 94, and once the four-read descriptors have
been served the queue holds 94 one-read descriptors. The testbench's
``queue_bound`` run sends this sequence with the lanes clocked at the core
period. Its reference model counts a peak of 94 waiting descriptors, and
the run passes with no message dropped. The occupancy of the RTL queue
itself is not recorded. The reads-owed form is checked at a reduced size
by the pipeline model, as given in the document frp Protocol Models.

===========================================================================
Reader and Release Timing
===========================================================================

The reader (``frp_reader``) pops the head descriptor in the cycle of its
first read and performs n = min(L, 4) reads, one per cycle, in cycles t0+4
to t0+3+n. Flit k is read from slot (start + k) mod 16 of its VC. The next
message's first read follows in the next cycle, with no idle cycle
between messages. A fifth flit is never read.

The release (VC and length L) is presented in the cycle of the last read
and is applied to rptr at the edge that ends that cycle, so a fifth flit
is freed without being read. The earliest flit that can take a released
slot is processed by the tracker in the next cycle, and its write reaches
the bank at the edge that ends the cycle after that. A released slot is
therefore written no earlier than two edges after the edge that captured
its last read. A write and a read of one word never fall on the same edge,
since every slot is read at least one edge after its write.

The read data leaves the bank's read crossbar in the cycle after each read
and loads flit k of the 512-bit message register at the end of that cycle,
in cycles t0+5 to t0+4+n. Loading flit 0 clears flits 1 to 3, so flits
beyond the message's length read as zero. The message register holds the
complete message, with its VC and length, in cycle D = t0+5+n only, and
``message_valid`` is high in exactly that cycle. The next message may load
it at the end of D. The reader counts every message and configuration
packet that it reads out in the 32-bit MESSAGES counter.

===========================================================================
Reassembly Buffer
===========================================================================

The buffer (``frp_reassembly_buffer``) has four banks. Bank b holds the
eight VCs whose two low bits equal b, so VC v is in bank v[1:0] at word
address {v[4:2], slot}. Each bank is two ``fakeregfile_128x64`` macros
behind ``frp_sram_128x64`` wrappers, one for flit bits 63 to 0 and one for
bits 127 to 64, written with the full-width mask tied on. The macro is a
two-clock 1R1W register file of 128 words of 64 bits, which gives 16 flits
for each VC and 64 Kb in all.

Only the addressed bank is clocked, as in the sub-banked organization of
the reference ("Cache Design Trade-offs for Power and Performance
Optimization: A Case Study", section "Horizontal Cache Partitioning").
Each bank's write clock and read clock come from their own clock gate,
enabled by that bank's write request and read request. The write request
register drives the bank in t0+3 and the word is written at the edge that
ends t0+3. A read address is presented in the read cycle, and the read
crossbar selects the addressed bank's data in the next cycle.

The macro's Liberty view is typical only, so its timing carries a 10%
derate and every figure that rests on it is an estimate. The clock to
read data delay in that view is 218 ps. The project's simulation model of
the macro writes at the write clock edge when the write enable is high,
loads the read data at the read clock edge when the read enable is high,
and holds the read data otherwise.

===========================================================================
Header Decoder
===========================================================================

In cycle D the decoder (``frp_header_decoder``) turns flit 0 into the
96-bit summary, whose fields are given in the following table.

=========== =================== =====================================
Bits        Field               Source
=========== =================== =====================================
95:91       vc                  header
90:88       class               header
87:85       length              message length L, 1 to 5
84:79       opcode              flit 0 bits 111:106
78:33       address (46)        flit 0 bits 77:32
32:21       transaction ID      flit 0 bits 105:94
20:13       source node         flit 0 bits 93:86
12:5        destination node    flit 0 bits 85:78
4:2         cache state         flit 0 bits 31:29
1           poison              flit 0 bit 28
0           error               length not legal for the class
=========== =================== =====================================

Each class takes only some of the payload fields, and the fields that a
class does not take read 0 in the summary. The fields and legal lengths by
class are given in the following table.

===== ====== ================================================== ========
Class Name   Fields taken                                       Lengths
===== ====== ================================================== ========
0     REQ    opcode, transaction, source, destination, address  1
1     SNP    opcode, transaction, source, destination, address  1
2     RSP    opcode, transaction, source, destination, cache    1
             state
3     DAT    opcode, transaction, source, destination, cache    5
             state, poison
4     WB     opcode, transaction, source, destination,          5
             address, cache state, poison
5     NCB    opcode, transaction, source, destination,          1 to 5
             address, poison
===== ====== ================================================== ========

===========================================================================
Filters
===========================================================================

Compare Vector
==============

Each filter (``frp_filter``) compares the 608-bit vector
{summary[95:0], message[511:0]} with its match value under its mask.
Message bits 127 to 0 are flit 0, header included, bits 255 to 128 are
flit 1, and so on, with flits beyond the message's length at zero. Filter
f hits a message when it is enabled and ((vector ^ match) & mask) = 0, so
a mask bit of 1 compares that bit and a mask of zero hits every message.

Because the next message can load the message register at the end of D,
the 512 message bits are compared in D and only partial results are
registered. The summary bits are compared in D+1, and the hits are
reduced in D+2. The summary and the timestamp travel with the partial
results.

Hits, Counters and Triggers
===========================

A hit adds one to the filter's 32-bit event counter, which wraps, in D+2.
A hit of a filter with its trigger enable set raises trigger[select] in
D+3, seen at the pin in D+4. A hit of a filter with its trace enable set
asks for a trace record. A configuration packet never hits, counts or
triggers. Each filter's configuration registers and its counter are
clocked through clock gates, opened by a configuration write, a hit or the
core reset.

===========================================================================
Configuration
===========================================================================

Configuration Packets
=====================

Software configures the block with one-flit packets on VC 31 (first and
last set, legal class). The class field is otherwise ignored. A packet
passes the tracker, the buffer and the reader like any message, and the
configuration unit (``frp_config``) decodes it in its cycle D. The packet
fields are given in the following table.

=========== =============== ===========================================
Bits        Field           Use
=========== =============== ===========================================
111:108     command         0 write, 1 read, 2 to 15 ignored
107:96      address         64-bit register word address
95:88       tag             returned in the read response
87:64       \-              ignored
63:0        data            write data
=========== =============== ===========================================

Register Map
============

Every register is 64 bits and readable. Unmapped addresses read 0, and
writes to them or to read-only registers are ignored. The registers are
given in the following table, for f from 0 to FILTER_COUNT − 1 and k from
0 to 9. At the default FILTER_COUNT of 6 the filters occupy 0x100 to
0x1B5.

.. list-table::
   :header-rows: 1
   :widths: 22 18 8 10 42

   * - Address
     - Register
     - Access
     - Reset
     - Contents
   * - 0x000
     - IDENT
     - RO
     - constant
     - [63:32] 32'h4652_5000, [23:16] FILTER_COUNT, [15:0] version,
       16'h0100 to release 1.3, 16'h1400 in base B0 (section Base B0),
       16'h1401 in B1 (section Metal Change B1)
   * - 0x001
     - STATUS
     - RO
     - 0
     - [0] aligned, [1] lost from B1 on (section Metal Change B1)
   * - 0x002
     - TRACE_DROPS
     - RO
     - 0
     - [31:0] trace records dropped on a full queue
   * - 0x003
     - RESPONSE_DROPS
     - RO
     - 0
     - [31:0] read responses lost on a full queue
   * - 0x004
     - PROTOCOL_ERRORS
     - RO
     - 0
     - [31:0]
   * - 0x005
     - OVERFLOW_DROPS
     - RO
     - 0
     - [31:0]
   * - 0x006
     - LINK_ABORTS
     - RO
     - 0
     - [31:0] open messages aborted by a link reset
   * - 0x007
     - MESSAGES
     - RO
     - 0
     - [31:0] messages and packets read out of the buffer
   * - 0x010 + w, w 0 to 7
     - VC_DROPS w
     - RO
     - 0
     - [16i+15:16i] drop count of VC 4w+i, i 0 to 3
   * - 0x100 + 0x20·f + k
     - MATCH f, word k
     - RW
     - 0
     - vector bits [64k+63:64k], except word 9, which holds [607:576] in
       [31:0] and reads 0 in [63:32]
   * - 0x10A + 0x20·f + k
     - MASK f, word k
     - RW
     - 0
     - same layout as MATCH
   * - 0x114 + 0x20·f
     - CONTROL f
     - RW
     - 0
     - [0] enable, [1] trace enable, [2] trigger enable, [6:4] trigger
       select, other bits read 0
   * - 0x115 + 0x20·f
     - COUNT f
     - RW
     - 0
     - [31:0] event counter, [63:32] read 0

Addresses of filters at or above FILTER_COUNT are unmapped.

Pipeline Order
==============

A configuration packet occupies its own slot in the pipeline from D to
D+3, like a message. Each register is written and read at the stage that
uses it, so a write affects exactly the messages read out after the
packet, and a read of a filter register, TRACE_DROPS or RESPONSE_DROPS
returns exactly the effect of the messages read out before it. The stage
of each register is given in the frp Interface, section "Register Stages".
A write to a counter sets the value from which the next message counts. A
read of MESSAGES returns the number of messages and packets read out up to
and including the packet itself, because the reader counts each one at the
end of its cycle D and the read is made in D+1. A packet with a command
other than 0 or 1 changes no register and gives no response, but it is
counted in MESSAGES.

The counters kept by the tracker (PROTOCOL_ERRORS, OVERFLOW_DROPS,
LINK_ABORTS and VC_DROPS) and STATUS are read in the packet's cycle D+1.
These reads return the counts made at or before the edge that starts the
packet's cycle D+1, which can include drops of flits that reach the VC
tracker after the packet, so they match the packet stream only when no
flit is in flight. A drop is counted at the edge that ends t0+3 of the
flit that caused it, two edges after the tracker's decision in t0+2, as
given in the section on the VC tracker.

Software may have at most 16 packets on VC 31 that are not yet
acknowledged, because VC 31 has a ring of 16 slots and the reader may be
working off a backlog of other messages. It sends up to 15 writes, then
one read, and waits for that read's response before it sends another
packet. At most one read is outstanding at any time.

===========================================================================
Trace Output
===========================================================================

Trace Record and Read Response
==============================

A trace record is made for a message that at least one filter with its
trace enable set hits. A read response is made for every read packet. Both
are 160 bits and travel in their message's or packet's slot to the output
queue, which they reach in D+3. At most one record reaches the queue in
each cycle. The formats are given in the following table.

========== ============================= =====================================
Bits       Trace record                  Read response
========== ============================= =====================================
159:144    filter hits, bit f for filter  0
           f, bits 159:150 zero at
           FILTER_COUNT = 6
143:96     timestamp                     timestamp
95:91      summary vc                    31
90:88      summary class (0 to 5)        7
87:76      summary                       register address
75:68      summary                       tag
67:64      summary                       0
63:0       summary                       register data
========== ============================= =====================================

The hits field carries every enabled filter that hit the message,
whether or not its trace enable is set, and its bits at or above
FILTER_COUNT are zero. The timestamp of both kinds is the timestamp
register's content in cycle D of the message or packet, which is the pin
value sampled at the edge that ends D−1. A response is told from a record
by its class field of 7.

Output Queue
============

The trace packer (``frp_trace_packer``) holds a 4-entry output queue whose
head is the output register that drives trace_valid and trace_data. A
record is transferred at a rising edge at which trace_valid and
trace_ready are both high, and the next entry appears in the following
cycle. trace_ready goes from its pin straight to the output stage's load
enable and the queue's pop, because a registered ready would take a record
twice or lose one at each change of ready.

Acceptance into the queue counts the occupancy at the start of the cycle,
head included, with no credit for a transfer in the same cycle. A trace
record is accepted when the occupancy is 2 or less and is otherwise
dropped and counted in TRACE_DROPS. A read response is accepted when the
occupancy is 3 or less and is otherwise lost and counted in
RESPONSE_DROPS. One entry is thus kept for read responses, and under the
software rule for VC 31 a response is never lost. Records leave in the
order in which they were accepted.

===========================================================================
Trigger
===========================================================================

trigger[i] is high for one cycle for each message that hits at least one
filter with its trigger enable set and its trigger select equal to i. The
trigger register is loaded at the end of D+3, so the pulse is seen at the pin in
cycle D+4 = t0+9+n. Messages that hit in consecutive cycles give
consecutive pulses. The trigger lines are independent of trace_ready and
of the output queue. This is the behaviour of release 1.0.

Held Pulses (Release 1.1)
=========================

The cross-trigger matrix synchronizes each line into its own clock, which
runs at half the core rate in its low-power state, so a pulse of one core
cycle can fall between two of its samples. From release 1.1, built by ECO
1, each line is held for at least two core cycles. trigger[i] is high in
cycle c when the release 1.0 logic raises it in cycle c or in cycle c-1.
The behaviour is given in the following table for hits on one line.

=========================== ==================================================
Release 1.0 raises the line Release 1.1 line
=========================== ==================================================
in c                        high in c and c+1
in c and c+1                high in c to c+2
in c and c+2                high in c to c+3, with no low cycle between
in c and c+3                high in c, c+1, c+3 and c+4, low in c+2
=========================== ==================================================

The rising edge keeps its cycle D+4, so the latencies of the next section
hold for both releases. Each line has a hold register beside the trigger
register, loaded with the trigger register's next value. The trigger
register takes that next value ORed with the hold register, gated by the
core reset, so the line is still driven from a core_clk register through
the port buffer alone. A core reset clears both registers. The line is 0
during the reset and in the first cycle after it, and a held pulse ends
when the reset reaches the logic, so a pulse that the reset cuts can last
one cycle. A hit in the first cycle after the reset gives a pulse of two
cycles. The hold registers are scan flops in the core chains.

Two pulses on one line are seen as two by the matrix only when the line is
low for at least one matrix period between them, which takes release 1.0
raises four or more cycles apart with the matrix at half rate. A pulse of
two core cycles equals one matrix period, so the matrix sees it whenever
its synchronizer resolves one of the two edges it samples near the pulse
to 1. The margin of that case is set by the matrix's synchronizer, and is
stated for integration.

===========================================================================
Latency and Throughput
===========================================================================

Latency
=======

The following table counts the stages from cycle t0, in which the last
word of a message's last flit leaves its lane FIFO, for a message of n =
min(L, 4) reads without contention.

============== ===============================================================
Cycle          Stage
============== ===============================================================
t0             lane FIFO pop into the deskew queue
t0+1           flit register
t0+2           VC select and update, write request and descriptor registers
t0+3           bank write, descriptor push
t0+4 to t0+3+n one read address per cycle
t0+5 to t0+4+n read crossbar into the message register
D = t0+5+n     decode into the summary, message bits compared, timestamp taken
D+1            summary bits compared
D+2            hit reduction, counters count
D+3            trigger register, output queue push
D+4 = t0+9+n   trigger seen at the pin
============== ===============================================================

The trigger is seen at the pin 10, 11, 12, 13 and 13 cycles after t0 for
lengths 1 to 5. The specification's limit is 16 cycles, which leaves three
cycles for any stage that the layout needs. Contention is treated in
the section below.

The pins show only the capture edge of a message's last word, and t0
follows that edge by more than one link cycle plus one core cycle (2.125
core cycles). The testbench's ``trigger_latency`` run subtracts this
least crossing time from the latency seen at the pins, which bounds the
latency from t0 from above. The bounds of that run are given in the
following table. Each exceeds the derived figure by less than one cycle,
because the crossing took longer than its least value.

====== ================ ===========================
Length Derived from t0  Bound from the pins (run)
====== ================ ===========================
1      10               10.98
2      11               11.98
3      12               12.99
4      13               13.99
5      13               13.99
====== ================ ===========================

The largest latency seen from the capture edge at the pins was 16.12
cycles, and the largest bound from t0 was 13.99 cycles against the limit
of 16.

Latency under Contention
========================

The limit of 16 cycles holds without contention. Only the reader can
delay a trigger. A message's descriptor waits at the head of the
completion queue until the reads of every message ahead of it,
configuration packets included, have been made, one per cycle, and each
such read moves its trigger one cycle later. The trigger is then seen at
the pin in t0+9+n+A, where A is the number of reads ahead of the message
in t0+4. Because A + n never exceeds the pending-read bound of 3V + 1 =
94, the trigger follows t0 by at most 103 cycles, whatever the message's
length. The aligner, the tracker, the filters and the trigger register
never stall, and the output queue refuses a record rather than hold the
pipeline. The contention that was considered is listed in the following
table.

====================================== ======================================
Contention                             Effect on the trigger
====================================== ======================================
Reads of earlier messages and packets  one cycle later for each read ahead,
                                       up to 94
trace_ready low, output queue full     none, the record is refused and counted
Several filters hitting one message    none, their lines are ORed in one cycle
Two messages on one line within two    none on the rising edge; in release
cycles                                 1.1 their held pulses join into one
Lane skew within the deskew queues     none after t0
Full ring on the message's VC          none, the message is dropped without
                                       a trigger
====================================== ======================================

The testbench's ``queue_bound`` run builds the 94-read backlog with the
lanes clocked at the core period, while trace_ready is held low and all
six filters trigger on three lines. Its figure
``trigger_latency_contended_max_cycles`` is 103.21 cycles from the pins
(103 cycles from t0), and the run fails outside 103 to 104 cycles. At the
1.0 ns lane period a link offers fewer flits than the reader retires, so
the backlog and the latency stay below these figures. That case was not
measured.

The pending-read bound also limits the wait for a read response at a
link reset. Let rx_rst_n fall in core cycle f. ``link_reset_n`` is low
from cycle f+2 or f+3 (section "Resets"), so the last flit that the
tracker accepts has its cycle t0+2 in f+2 at the latest, and t0 ≤ f. A
read packet accepted by then has A ≤ 93 reads ahead of it in t0+4,
because its own read and those ahead count among the at most 94 pending
reads. Its response reaches the output queue in D+3 = t0+9+A ≤ f+102,
where the software rule for VC 31 keeps an entry for it, so at most three
entries wait ahead of it. With trace_ready high from the fall on, each of
them leaves in one cycle, and the response is transferred at the latest
at the edge that ends D+6 ≤ f+105, less than 106 cycles after the fall. A
packet that the tracker has not accepted is lost without a count. A read
outstanding when rx_rst_n falls is therefore answered within 106 core
cycles or lost, and software waits that long before it takes the read as
lost.

Throughput
==========

The block accepts one flit per core cycle with all 32 VCs interleaved. The
reader keeps up because a message of L flits occupies L tracker cycles and
needs at most L reads, and the filter count does not change this. A link
at 1.0 GHz offers 889 flits per 1,000 core cycles. The testbench reports
two figures, and the specification's goal for each is at least 1,000:
``link_flits_per_kcycle``, the flits delivered without loss per 1,000
rx_clk0 cycles in the workload run with every clock at its own period,
and ``flits_per_kcycle``, the flits delivered without loss per 1,000 core
cycles with the lanes clocked at the core period. Only the first run can
be the power workload, because the sign-off power check allows no clock
faster than its constraint. The ``workload`` run reports a
link_flits_per_kcycle of 1,000 and the ``capacity`` run a flits_per_kcycle
of 1,000, both in the sign-off command's bench check and in the simulator.

===========================================================================
Scan
===========================================================================

Chains
======

Full scan covers every flop, the lane capture flops included. In shift
every register is clocked by scan_clk through the clock muxes, and every
clock gate is open through its test enable. The block has 20 chains. Chains
0 to 3 hold the registers of lanes 0 to 3 in their lane clock domains, and
chains 4 to 19 hold the core domain, balanced to within 5% of each other.
No chain crosses a clock domain, and no chain ends on a synchronizer's
first stage. The macros are not on the chains. The ASAP7 scan flop has
only an inverted output, so the chains invert.

The chains are first stitched by location after global placement, and
stitched again once the clock trees exist. The second order runs leaf by
leaf, with the leaf buffers of each domain taken in a serpentine over the
core and the flops of one leaf in placement order, so that neighbours in a
chain share a leaf buffer or hang on neighbouring leaves. The shift path
from one flop to the next then needs no hold buffer in most cases. Every
chain ends on a register that the reset sets (a register with a
synchronous reset, or the second stage of a reset synchronizer), so that
every scan_out is known from reset on.

Capture Procedure
=================

Capture must follow this sequence:

1. Stop every clock low (scan_clk, core_clk and rx_clk0 to rx_clk3).
2. Set scan_en and scan_mode to 0.
3. Pulse one functional clock domain once (core_clk or one lane clock).
4. Stop that clock low.
5. Return scan_mode and scan_en to 1 before shifting.

Switching the clock muxes only while both of their inputs are low keeps
them from passing a short pulse. Pulsing one domain at a time keeps every
capture inside one domain, because the crossings into a domain have no
hold check and a capture in all domains at once would fail hold on them.

===========================================================================
Floorplan
===========================================================================

Outline
=======

The outline is a rectangle about 1.5 times as tall as it is wide, sized
for 56% utilization of the synthesized cells and the macros. The eight
macros occupy 8 × 8.36 × 33.6 = 2,247 um². With the synthesized cell area
of 6,863.1 um² at FILTER_COUNT = 6 the core needs (6,863.1 + 2,247.2) /
0.56 = 16,268 um². The width is √(16,268 / 1.5) = 104.14 um, rounded to
1,929 sites of 0.054 um (104.166 um), and the height is rounded to 578
rows of 0.27 um (156.060 um). The die adds a margin of 2.16 um on each
side, so the die is 108.486 × 160.380 um (17,399 um²).

This outline was derived from the netlist of run place-5 and frozen with
the RTL at commit 721c887. The floorplan now takes the core as a fixed
input and only measures the share that a netlist and the macros fill. The
floorplan check fails when that share leaves the window of 55% to 57%,
which holds about 160 um² of cells on either side of the frozen netlist.

The figures measured at placement in run place-5 are given in the
following table.

============================== ==========================================
Figure                         Value (run place-5)
============================== ==========================================
FILTER_COUNT                   6
Synthesized cells              45,861 cells, 6,863.1 um²
Macro area                     2,247.2 um²
Core width and height          104.166 × 156.060 um
Die width and height           108.486 × 160.380 um
Utilization at the floorplan   56.04%
Macro column                   17.000 × 137.280 um, 8.640 um above the
                               core's south edge
Macro column west edge         24.192 um from the core's west edge
Density west of the column     52.7%, 64.8% outside the hold channels
Density east of the column     63.6%, 68.4% outside the hold channels
Placed cells                   51,282, macros included
============================== ==========================================

Macro Column
============

The eight macros form a column of four banks with bank 0 at the south.
Each macro is 8.36 × 33.6 um. The banks are stacked at a pitch of 34.56
um, the macro height rounded up to a multiple of 2.16 um, and the high
macro of each bank lies 8.64 um east of the low one, which is the macro
width and a 0.28 um back gap rounded up to a multiple of 0.432 um. These
steps keep every macro on the placement grid with its pins on track. The
column is therefore 3 × 34.56 + 33.6 = 137.28 um tall and 8.64 + 8.36 =
17.00 um wide, centred in the core height on the 2.16 um grid. In each
bank the low macro is placed R0 with its pins facing west, and the high
macro is placed MY with its pins facing east, so that the two share a back
edge.

The column is placed from the measured split of cell area, not at the
middle. The free width is the core width less the column and, on each
side, a 1.08 um halo and a 4.32 um hold channel, which is 104.166 − 27.80
= 76.37 um. The column's west edge splits it in the ratio of the cell area
of the units that stay west of the column to the rest. Those units are the
four lane receivers, the aligner and the completion queue, with 1,676.5
um² or 24.4% of the cell area in run place-5. The edge is then at 0.244 ×
76.37 + 5.40 = 24.06 um, rounded to 24.192 um on the 0.432 um grid. The
filters hold about 3,020 um² (44%) of the cells and lie east of the
column.

Placement
=========

The floorplan follows the data flow from west to east. A region at each
lane's pins holds its capture flops and FIFO storage, so the lane clock
tree stays short and the data and clock wires stay matched. The aligner
and the completion queue lie between the lanes and the column.

The VC tracker lies east of the column, next to the reader. The floorplan
first placed it west, with the column placed from the area of the lanes,
the aligner, the tracker and the completion queue (30.5% of the cell area
at FILTER_COUNT = 8). In run place-1 the placer moved the tracker east
regardless, because its read pointers, drop counts and release port are
tied to the reader and the read side of the completion queue. Filter
registers then filled the west rows, and their 608-bit compare inputs
crossed the column. In run place-2 a region held the tracker's registers
west, and timing and routing both failed, because the tracker's logic
followed its other ends east and every tracker path crossed the column.
Run place-3 placed the column from the units that stay west when
placement is free, which cleared the filters from the west rows and
improved both slack and wire length. The flow has placed the column this
way since.

The following groups of wires cross the column:

* the flit bus from the aligner to the tracker (129 wires),
* write data, address and enables of the four low halves (about 290),
* read data from the four low halves (256),
* read addresses and enables of the low halves (about 40),
* the completion queue's push from the tracker and its head to the reader
  (about 30).

They cross above the macros' M1 to M4 blockages on M6, the only east-west
signal layer there, which has 137.28 / 0.064 = 2,145 tracks over the
column less the straps. The reader, the read crossbar, the message
register and the decoder lie east of the column, and the filters fill the
east half with the trace packer at the east pins. The timestamp register
sits at the north pins.

Each macro's pin edge keeps a 4.32 um channel of placement rows for hold
buffers. Rows beside the macros are either at least 14 um wide or
blocked.

Pin Sides
=========

The four lane groups sit together about the middle of the west edge,
25.92 um apart, in lane order with lane 0 at the south. They were first
spread over a quarter of the edge each. Run place-4 moved them together,
because the aligner joins the four deskew queues in one decision every
cycle, and the closer groups shortened the wire in every placer seed that
was tried. Each lane's clock pin is centred in its group with rx_validN
beside it and 16 data pins on each side. Trace out and trigger are on the
east edge, timestamp on the north, and the core clock, the resets and the
scan ports on the south.

===========================================================================
Power Grid
===========================================================================

The grid has M1 and M2 followpins, vertical M5 and horizontal M6 straps
over the whole core, and M7, M8 and M9 straps above them. The macros' M4
supply stripes are joined by the M5 straps that cross them. The block's
supply pins are its M9 straps. Signals use M1 to M7, and M8 and M9 carry
power only. Static drop must stay within the specification's 2% of the
supply on each rail (12.6 mV at 0.63 V), with 2.5 mW for each macro, 20 mW
for the eight. This 2% is the block's own share. The chip's grid above it
is budgeted separately, because the drops of the levels add.

===========================================================================
Timing Budgets
===========================================================================

Targets
=======

Timing is signed off at SS, 0.63 V and 100 C with OCV, and hold also at
FF. The specification's timing targets are given in the following table.

================================== ========================================
Target                             Value
================================== ========================================
Setup uncertainty                  25 ps core_clk, 30 ps lane clocks
Hold uncertainty                   8 ps
Derate                             5% early and late, 10% on the macros
core_clk skew                      80 ps at most, over every sink with
                                   the macros' clock pins
core_clk insertion delay           350 ps at most
Lane clock insertion delay         120 ps at most
Clock spread within one lane       25 ps at most
Lane data-to-clock offset          within ±60 ps at SS and FF
Port registers                     within 30 ps of the mean arrival
SLVT cells                         28% at most
================================== ========================================

Lane Window
===========

A lane input is stable from 250 ps before to 250 ps after its clock's
rising edge at the pin, so it may change only between 0.25 and 0.75 ns
after an edge. Its input delay window is therefore 0.25 to 0.75 ns,
counted from the clock pin. Let the offset be the data path delay minus
the clock path delay from the pins to a capture flop. With the 1.0 ns
period and 30 ps of setup uncertainty, the setup slack is 1.0 − 0.75 −
0.03 − offset − t\ :sub:`setup` = 220 ps − offset − t\ :sub:`setup`. With 8
ps of hold uncertainty the hold slack is 0.25 − 0.008 + offset − t\
:sub:`hold` = 242 ps + offset − t\ :sub:`hold`. At the offset limit of ±60
ps these leave 160 ps for the flop's setup time and 182 ps for its hold
time, so the offset limit binds, not the window.

The clock path is the clock mux and a two-level tree, which must stay
within 120 ps. In RVT that path takes about 138 ps at SS with the late
derate, so the mux, the tree and the matched data cells are LVT, at about
105 ps. The data path uses the same cell family and Vt with a matched
delay, so that the offset tracks between SS and FF. LVT is the first Vt
given to synthesis, so flops and clock buffers are LVT throughout.

The clock path passes the mux, a root buffer and a leaf buffer, each
loaded by 10 to 22 sinks. The data path passes the LVT port buffer (BUFx4)
and three delay cells at the capture flop, two BUFx2 and one BUFx4. The
lightly loaded delay cells are faster than loaded clock stages, so the
third cell is needed to centre the window, and the port buffers are held
at their cell because timing repair would otherwise give them mixed sizes
and Vt. The light data stages slow about 1.85 times from FF to SS and the
clock stages about 1.7 times, so the window is centred at SS, where it is
widest, and sits about 5 ps early at FF.

Core Port Budgets
=================

The core_clk port delays are counted from the mean clock arrival at the
registers, so the insertion delay cancels for port registers that lie
within 30 ps of the mean. The budget inside the block is the period less
the outside delay and the 25 ps of setup uncertainty, as given in the
following table.

============================ ========== ========== ================================
Port                         Outside    Inside     Path inside the block
============================ ========== ========== ================================
trace_valid, trace_data      445 ps     419 ps     output register to pin
trigger                      480 ps     384 ps     trigger register to pin
timestamp                    355 ps     509 ps     pin to port register
trace_ready                  400 ps     464 ps     pin to output stage load and pop
============================ ========== ========== ================================

Every port except trace_ready is registered next to its pin.

Crossings
=========

Each lane crossing is bounded with a maximum delay on the data path
only, and its hold check is removed. The Gray pointers in both directions
are bounded to 350 ps, 0.35 of a lane period, which the FIFO's depth
needs (section "Sizes and Margins"). The FIFO words are bounded to one
core period, 888.9 ps. A FIFO word is stable for more than two core cycles
before the synchronized pointer that exposes it is used, so one period
leaves a cycle of margin. The asynchronous reset pins are bounded to their
synchronizers' first stages by one core period in the same way. There is
no path between lanes, so no exception is needed for one.

===========================================================================
Sizes and Margins
===========================================================================

The main sizes are derived below, and the results are collected in a
table at the end of the section.

Deskew queue
   A word of the leading lane waits in its queue until the word of the
   lagging lane arrives and all four are popped. The lanes land up to two
   link cycles (2.0 ns) apart, the synchronizers add up to one core cycle
   (0.889 ns) of spread between lanes, and the pop takes one more core
   cycle, so a word waits at most 3.78 ns at the link rate. When the lanes
   run at the core period the wait is at most four core cycles. Words
   arrive no faster than one per lane clock cycle, so in either case at
   most four words, the waiting word included, are in the leading queue at
   once. A depth of 6 leaves two entries of margin, where a depth of 4
   would leave none. The testbench's ``training`` run lands the lanes
   about 0.7, 1.0 and 1.99 link cycles apart and passes, but it does not
   record the queue depth. A unit test of the aligner alone, which is not
   part of the regression, saw at most 4 words in a queue at skews of 0 to
   2 link cycles, which matches the derivation.

Lane FIFO
   Let Tc and Tl be the core_clk and lane clock periods, and d_w and d_r
   the paths of the write and read pointers into their synchronizers. The
   aligner moves a word less than d_w + 4 Tc after its write, which is up
   to one core cycle for the first stage to sample the pointer, one more
   if that stage resolves late, one for the second stage and one for the
   move. The writer sees the entry free only once the read pointer has
   come back through its own synchronizer, which takes less than d_r +
   4 Tl by the same steps, the last being the write that uses the entry. An entry is therefore taken for less than d_w + d_r + 4 Tc + 4 Tl
   after its write, with the clock arriving at the same time at each
   domain's pointer register and synchronizer. In the release layouts
   those arrivals differ by at most 9 ps in core_clk and 3 ps in a lane
   clock, which the margins below hold. The lane writes at most one
   word a link cycle, on its link edges, so the FIFO holds at most seven
   words, the new one included, while the time stays within 8 Tl, and
   eight while it stays within 9 Tl; a word finds it full once the time
   exceeds 9 Tl. The constraints hold each pointer crossing to 0.35 Tl
   (350 ps), so an entry is taken for less than 4.7 Tl + 4 Tc. That is
   7.56 ns at a core_clk period of 0.714 ns and 7.9 ns at 0.8 ns, which
   leaves one entry of margin, and 8.26 ns at 0.8889 ns, which leaves
   none. A word then always finds an entry free, and at 0.8889 ns a
   further 0.74 ns of delay would be needed to lose one. The release
   layouts keep d_w + d_r within 0.41 ns at SS, but the bound of one entry
   of margin at 0.8889 ns, 0.44 ns, cannot be shared between the two
   crossings so that every one of them meets it.
   The Gray pointers need a power of two, and 8 entries is the smallest
   depth with a free entry at every period.

VC ring
   Eight VCs share a bank of 128 words, which gives 16 slots to each VC.
   A ring holds a full five-flit message with 11 slots to spare for
   complete messages of the same VC that wait for the reader. A ring can
   still overflow when one VC carries most of the traffic while the reader
   works off a backlog, and such messages are dropped and counted.

Completion queue
   At most 94 descriptors wait, by the bound in the section on the
   completion queue, so the depth of 128 leaves 34 entries of margin.

Output queue
   Three entries serve trace records and a fourth is kept for the one read
   response that software may have outstanding.

The sizes are collected in the following table.

==================== ========== ====================== ==========
Structure            Depth      Needed                 Margin
==================== ========== ====================== ==========
Deskew queue         6 words    4 words                2
Lane FIFO            8 words    8 words (7 at 0.8 ns   0 (1 at 0.8 ns
                                and 0.714 ns)          and 0.714 ns)
VC ring              16 flits   5 flits for a message  11
Completion queue     128        94                     34
Output queue         4          3 records, 1 response  0
==================== ========== ====================== ==========

===========================================================================
Protocol Models
===========================================================================

The reassembly rules are the block's main job, so they are model-checked
in Murphi before and beside the RTL. One model covers the messages of two
VCs, in which every flit that a state does not expect is an error. A
second covers the tracker, the completion queue and the reader cycle by
cycle at the smallest size at which the write and read sides meet on one
slot, and checks slot ownership, data, order and deadlock. Their sizes,
what they leave out and their results are given in the document frp
Protocol Models.

===========================================================================
The 1.25 GHz Grade
===========================================================================

The 1.25 GHz grade is release 1.1 laid out anew for a core_clk period of
0.8 ns. Its function, ports, pin places, outline, lane clocks, port delays
in ps, reset behaviour and every other target of this specification are
those of release 1.1. It is built from the same patched sources in a build
of its own (build/frp_1g25), whose settings file (flow/frp_1g25.mk) holds
the period and the frozen pin table. This section gives only what the
shorter period changes.

Budgets at 0.8 ns
=================

The port delays keep their values in ps, so the share inside the block
shrinks by 88.9 ps, as given in the following table.

============================ ========== ========== ================================
Port                         Outside    Inside     Path inside the block
============================ ========== ========== ================================
trace_valid, trace_data      445 ps     330 ps     output register to pin
trigger                      480 ps     295 ps     trigger register to pin
timestamp                    355 ps     420 ps     pin to port register
trace_ready                  400 ps     375 ps     pin to output stage load and pop
============================ ========== ========== ================================

The lane FIFO words and each asynchronous reset pin are bounded to
800 ps, one core period, and the pointers keep their 350 ps. A FIFO word
still stays stable for more than two core
periods before the deskew queue loads it. In the functional mode the scan
ports keep 40% of their chain's period on each side, 320 ps for the core
chains. The port registers must lie within 40 ps (5% of the period) of
the mean core_clk arrival.

Cycles and Time
===============

The trigger bound stays 16 core cycles, which is 12.8 ns at the grade. Every
latency of section "Latency and Throughput" counts in core cycles and holds
unchanged, and a held pulse lasts at least two core cycles, 1,600 ps. A
link at 1.0 GHz offers at most 800 flits per 1,000 core cycles, so the
capacity of one flit per core cycle is shown with the lanes clocked at the
core period, as for the slice at 1.125 GHz.

===========================================================================
The Low-Power Revision
===========================================================================

The low-power revision is release 1.1 laid out anew at the same core_clk
period of 0.8889 ns, with clock gates in front of its enable registers.
Its function, ports, pin places, LEF, outline, port delays, reset
behaviour and every target of this specification are those of release
1.1, and its power on the workload is at most 48.2 mW, 15% of release
1.1's 20.07 mW outside the macros below release 1.1's 51.21 mW. It is
built from the same patched sources in a build of its own (build/frp_lp),
whose settings file (flow/frp_lp.mk) holds the gate cell and width, the
clock tree's slew aim, the scan chain order and the frozen pin table. This
section gives only what the gates change.

Clock Gates
===========

Synthesis puts an integrated clock gate (ICGx2) in front of every group of
two or more core_clk registers that load on one enable, where the enable
meets its timing and carries no crossing bound. The registers keep their
names and their count, 15,016. The gates are given in the following table
by unit, from the build of run lp-5.

================= ======= ========= ===========================================
Unit              Gates   Registers Registers behind the gates
================= ======= ========= ===========================================
Completion queue  129     1,548     entries, head slot, VC and length
VC tracker        131     608       per-VC pointers, message starts, counts
Reader            42      571       message data, messages, read state
Trace packer      39      544       output buffer, drop counts
================= ======= ========= ===========================================

The lane receivers, the aligner's deskew queues and the lane FIFO words
keep their multiplexers, because their paths carry the lane crossing
bounds, so no gate stands in a lane clock tree. The filters' and the buffer
banks' registers stay behind the RTL's own 140 gates.

Scan and Reset
==============

The test enable of every gate is tied to scan_en, so every gate is open in
shift and all 20 chains shift through the gated registers. In capture
each gate follows its functional enable. The reset sequence is release
1.1's, and core_clk must run while core_rst_n is held, so that the gates
latch their enables before the release.

===========================================================================
Base B0
===========================================================================

Base B0 is the low-power revision laid out anew with spare cells and a
metal-programmable identification in its base layers, so that a later fix,
and the identification that names it, can be made in the metal layers
alone. Its function, ports, pin places, LEF, outline, port delays and every
target of this specification are those of the low-power revision, with the
power goal of 48.2 mW. It is built from release 1.1's patched sources and
the base's own patch in a build of its own (build/frp_b0, settings in
flow/frp_b0.mk), and is release 1.4.

Identification
==============

The version field of IDENT, bits 15:0, holds a base part and a metal part,
as the following table gives. Each bit is driven by a tie cell of its own
(u_config.u_ident.gen_bit[b].u_high or .u_low), and the opposite tie cell
stands beside it, so that a change in the metal layers alone can move the
bit's read pins from one cell to the other. Both cells are kept through
synthesis and layout. The base part is raised only with a new base, and the
metal part counts the metal changes made on that base.

============ =========== =====================================================
Bits         Field       Value
============ =========== =====================================================
63:32        name        32'h4652_5000
23:16        filters     FILTER_COUNT
15:8         base        8'h14 in base B0 (release 1.4)
15:8         base        8'h16 in C0 (release 1.6), a new base
15:8         base        8'h17 in D0 (release 1.7), a new base
15:8         base        8'h18 in D0's 1.25 GHz grade (release 1.8)
15:8         base        8'h19 in D0's 1.4 GHz grade (releases 1.9, 1.10)
7:0          metal       8'h00 in a base, one more with each metal change
============ =========== =====================================================

Releases 1.0 to 1.3 predate the split and read 16'h0100 in bits 15:0.
Base B0 reads 64'h4652_5000_0006_1400, and B1, its first metal change,
reads 64'h4652_5000_0006_1401.

Spare Cells
===========

Spare cells stand in 56 islands over the standard-cell area. 52 islands
sit at k-means centres of the registers, so they are denser where the
registers are, and one small island stands inside each lane region, so
that a change in a lane clock domain finds a spare flop on its own tree.
They are placed after global placement and legalized with the other
cells, then locked once the clock trees are built. Every spare has a tie
cell (TIELOx1) of its own on all of its inputs, and its outputs are open.
Spares and tie cells are held as dont_touch, join no scan chain and no
clock tree, and are listed by island in the hand-off notes. The islands
hold the cells given in the following table.

============== ============ ===== ===== ===========================================
Kind           Cell         Core  Lane  Use in a metal change
============== ============ ===== ===== ===========================================
Flop           DFFHQNx1 L   3     2     register, without scan
AND-OR         AO22x1 R     4     1     scan multiplexer of a spare flop, OR2
NOR2           NOR2x1 R     3     1     reset gate, NOR and OR with an inverter
NAND2          NAND2x1 R    2     1     NAND, AND with an inverter
Inverter       INVx2 R      2     1     inverter, scan_en complement
Buffer         BUFx2 R      2     1     buffer for a long net
XOR2           XOR2x2 R     1     0     compare and parity
============== ============ ===== ===== ===========================================

The mix is sized on ECO 1, whose 24 cells held eight registers. Made from
spares with scan, each of its eight lines takes a flop, a NOR2 for the
reset, an AO22 as the OR into the old register and an AO22 as scan
multiplexer, and the eight share an inverter on scan_en. That is 8 flops,
8 NOR2, 16 AO22 and one inverter, which four core islands hold. The 52 core
islands and four lane islands fill 161.5 µm², 1.0% of the core, so the
utilization at floorplan is 56.1% with the spares and 55.1% without.

Metal-Only Change
=================

A metal-only change moves pins of existing cells from one net to another
and routes only the nets that it touches. No cell is added, removed,
moved or resized, and fill stays. In this kit the cells' pins lie on M1
and the router reaches them with V1 from M2, so such a change redraws vias
V1 to V6 and metal M2 to M7. M1 and every layer below it, the cells'
layers and the power grid on M8 and M9 stay as in the base.

A spare flop takes its clock from the nearest leaf net of its clock domain
(a free-running core_clk leaf for a register that loads every cycle), its
data through the spare gates of its island, and a synchronous reset
through a NOR2 as the RTL's registers do. It carries no scan cell, so it
joins a chain through an AO22 of its island (scan_en and the chain's
previous output on one pair, the inverted scan_en and the data on the
other), with its QN feeding the next stage's SI in place of the old link;
the chain's listing and the scan shift test must then follow the change.
A flop left off the chains loses the faults in its own cone and must be
listed as such.

===========================================================================
Metal Change B1
===========================================================================

B1 is the first metal-only change on base B0 and is release 1.5. It adds a
loss flag in STATUS bit 1, which tells software that the block has dropped
data since the core reset, and raises IDENT's metal part to 8'h01. Its
outline, pins, pin places, LEF, port delays, power goal of 48.2 mW and
every other target of this specification are those of base B0. The flag is
built from B0's spare cells and the new identification from B0's tie
cells, in the metal and via layers alone, as section "Metal-Only Change"
describes. The RTL is B0's patched sources with the change's own patch,
and the layout starts from B0's final DEF in a build of its own
(build/frp_b1).

Loss Flag
=========

The flag is the register ``lost`` of the configuration unit. It is 0 after
the core reset and is set at the clock edge at which one of the following
counters counts:

* OVERFLOW_DROPS, for a message dropped because its VC's ring is full,
* TRACE_DROPS, for a trace record dropped on a full output queue,
* RESPONSE_DROPS, for a read response lost on a full output queue.

Once set, the flag holds until the next core reset. A link reset, a write
to STATUS and a counter that wraps to 0 leave it set. Protocol errors and
link aborts do not set it. Releases 1.0 to 1.4 read 0 in STATUS bit 1.

STATUS is read in the packet's cycle D+1, as bit 0 is, so a STATUS read
sees every drop counted at or before the edge that starts its cycle D+1.
These are the drops counted in cycles up to and including D, each at the
edge that ends its cycle. That cycle is t0+3 of the flit for an overflow
(section "Drop Rules"), and D+3 of the message or packet for a trace record
or read response. The counters are read at the stages given in the
following table.

=============================== ========= ===========================================
Register                        Read in   Drops seen by a read of a packet in D
=============================== ========= ===========================================
STATUS bit 1                    D+1       counted at or before the edge that starts D+1
OVERFLOW_DROPS                  D+1       the same as STATUS bit 1
TRACE_DROPS, RESPONSE_DROPS     D+3       counted at or before the edge that starts D+3
=============================== ========= ===========================================

A STATUS read therefore agrees with an OVERFLOW_DROPS read at the same
place in the packet stream. A trace record or read response dropped in the
packet's cycle D+1 or D+2 is counted by a TRACE_DROPS or RESPONSE_DROPS
read at that place, but only the next STATUS read sees it. Those are the
records of messages decoded in cycles D−2 and D−1, and the response of a
read packet decoded there, which software excludes by keeping one read
outstanding (section "Pipeline Order"). As for OVERFLOW_DROPS, the flag
can be set by the drop of a flit that reaches the tracker after the
packet.

Netlist Change
==============

The flag is a spare DFFHQNx1 clocked from a free-running core_clk leaf.
Spare gates form its next state from three nets of B0's netlist, the
inverted output of u_vc_tracker.overflow_pending and the enables of the
clock gates in front of TRACE_DROPS and RESPONSE_DROPS. Both enables are
also high in reset, which does no harm because a NOR2 applies the
synchronous reset after the OR of the events. An AO22 decodes STATUS from
two existing address compare nets, a NOR2 forms STATUS selected and flag
set, and a further AO22 ORs that into one input of the NOR2 that forms
read data bit 1 ahead of the configuration unit's read register
(u_config.count_value[1]), the input with more setup slack. A third AO22
on scan_en is the flop's scan multiplexer, and the flop joins core_clk
chain 16, which goes from 861 to 862 stages. Bit 0 of
IDENT's metal part moves its read pins from
u_config.u_ident.gen_bit[0].u_low to .u_high.

===========================================================================
Compact Derivative C0
===========================================================================

C0 is release 1.5's function laid out anew in a smaller outline, as a new
base with scan spare flops, and is release 1.6. The slice is placed four
times in each chip, so the outline's area counts four times. C0 has ECO 1's
held trigger pulses and B1's loss flag in STATUS bit 1 (section "Metal
Change B1"), built by synthesis from the RTL, and every target of this
specification as B1 has them, with the power goal of 48.2 mW and a die of
at most 15,200 µm². Its outline, pins and LEF are its own, so C0 is not a
drop-in replacement for releases 1.0 to 1.5. It is built from B1's patched
sources with C0's own patch in a build of its own (build/frp_c0, settings
in flow/frp_c0.mk).

Outline and Pins
================

The outline is fixed in C0's settings file, as the following table gives.

============================== ==========================================
Figure                         C0
============================== ==========================================
Die                            99.090 × 153.360 µm, 15,196 µm²
Core                           94.770 × 149.040 µm (1,755 sites, 552 rows)
Height over width              1.55 (die), 1.57 (core)
Synthesized cells and macros   63.5% of the core, 64.4% with the spares
Floorplan check window         63% to 66%
============================== ==========================================

The core is 12.7% smaller than the slice's and keeps 149 µm of height, so
that 6.48 µm of rows stay below the macro column and 5.28 µm above it for
the wires that pass its ends (design review, section "Compact Derivative
C0"). The pins are placed by interface with the slice's rules: the lanes
on the west edge in lane order, lane 0 at the south, each lane's clock pin
centred among its 32 data pins with rx_validN beside it, trace out and
trigger out on the east edge, timestamp in on the north edge, and
core_clk, the resets and the scan ports on the south edge. The pin places
stand in C0's LEF, which the hand-off views give (build/frp_c0/views).

The floorplan keeps the slice's data flow from west to east: lane regions
at the west pins, the aligner, VC tracker and completion queue, the column
of eight macros with its 4.32 µm hold channels, then the reader, decoder
and filters, with the trace packer at the east pins.

Identification
==============

IDENT reads 64'h4652_5000_0006_1600. Its base part (bits 15:8) is 8'h16
and its metal part (bits 7:0) is 8'h00, each bit on its own tie pair as
in base B0 (section "Base B0"), so that a metal change on C0 raises the
metal part as on B0. The following table gives every version up to C0.
Later ones are given with D0 and its grades.

========= ============== =================================================
Release   Build          IDENT bits 15:0
========= ============== =================================================
1.0–1.3   slice, grade,  16'h0100
          revision
1.4       base B0        16'h1400
1.5       B1             16'h1401
1.6       C0             16'h1600
========= ============== =================================================

Spare Cells
===========

C0's spare flops are scan flops (SDFHx1), so a spare flop joins a chain by
its own SI and SE, with no spare multiplexer or inverter. Each island
therefore holds two AO22 and one inverter fewer than B0's, as the
following table gives. 48 islands stand at k-means centres of the
registers and one in each lane region, 138.9 µm² or 1.0% of the core,
with every spare's inputs on a tie cell of its own, off the chains and the
clock trees until a change uses it.

============== ============ ===== ===== ===========================================
Kind           Cell         Core  Lane  Use in a metal change
============== ============ ===== ===== ===========================================
Flop           SDFHx1 L     3     2     register with scan
AND-OR         AO22x1 R     2     1     OR2 or AND-OR
NOR2           NOR2x1 R     3     1     reset gate, NOR and OR with an inverter
NAND2          NAND2x1 R    2     1     NAND, AND with an inverter
Inverter       INVx2 R      1     1     inverter
Buffer         BUFx2 R      2     1     buffer for a long net
XOR2           XOR2x2 R     1     0     compare and parity
============== ============ ===== ===== ===========================================

A spare flop that joins a chain takes its SE from the scan_en net, its SI
from the QN of the stage before it, and gives its QN to the SI of the
stage after it, with the chain's listing and the scan shift test following
the change. ECO 1's change made from such spares (8 flops, 8 NOR2 and 8
AO22) takes four islands.

===========================================================================
Low-Power Revision D0
===========================================================================

D0 is C0's function, outline, pins and spare islands, laid out anew with
less power, and is release 1.7. It drops into C0's place: its LEF equals
C0's byte for byte, and its pins, pin order and outline are C0's. Every
target of C0 holds, with a power goal of 46.2 mW on the workload in place
of 48.2 mW. It is built from C0's patched sources with D0's own patch in a
build of its own (build/frp_d0, settings in flow/frp_d0.mk).

Clock Gates
===========

D0 keeps every register and its next state, and adds clock gates in front
of registers that load on an event. The RTL patch writes the enables of the
following counters so that synthesis infers ICGx2 gates for them, and
each rewrite leaves the register's next state as in C0 whenever the new
enable is low.

================================= ========= ===================================
Registers                         Registers Enable
================================= ========= ===================================
VC drop counts                    512       a drop pending for the VC
Protocol error and link abort     64        a count pending
counters
================================= ========= ===================================

Each deskew queue entry (32 data registers and the MARK flag, six entries
in each of four lanes) is clocked through an RTL gate of its own
(frp_clock_gate), opened by a push to that entry, as the filters' and the
buffer banks' registers are. Synthesis infers no gate there, because the
lane crossing's bound ends at the queue's data pins. Each entry's
registers (storage_word and storage_word_mark in the entry's scope) stand
apart from the array that the queue reads, so that no tool takes the six
entries, each on its own clock, for one memory. The lane FIFO
words stay ungated, because a gate stage in the rx trees puts their
insertion at 162 to 186 ps against the limit of 120 ps. Registers that
load every cycle but change only on an event, such as the timestamp and
summary stages and the configuration stages, stay as in C0: an enable
from a compare with the register's own value keeps an unknown register
unknown in a four-state simulation of the netlist. Synthesis infers 408
gates for 3,815 registers (C0: 338 for 3,239), and the RTL's gates number
164 (C0: 140).

The test enable of every gate is on scan_en, so all 20 chains shift
through the gated registers. The identification reads
64'h4652_5000_0006_1700, with the base part 8'h17 and the metal part
8'h00 on the tie pairs of C0.

========= ============== =================================================
Release   Build          IDENT bits 15:0
========= ============== =================================================
1.6       C0             16'h1600
1.7       D0             16'h1700
========= ============== =================================================

===========================================================================
1.25 GHz Grade of D0
===========================================================================

The 1.25 GHz grade of D0 is D0's function, outline, pins and spare islands
laid out anew at a core_clk period of 0.8 ns, and is release 1.8. The lane
clocks keep their period of 1.0 ns and scan_clk its 10 ns. The grade takes
D0's place, and with it C0's: its LEF equals D0's byte for byte, and its
pins, pin order and outline are D0's. It is built from D0's patched
sources with the grade's own patches in a build of its own
(build/frp_d0_1g25, settings in flow/frp_d0_1g25.mk).

Targets
=======

Every target of D0 holds at the shorter period, with the changes given in
the following table. The power goal is what release 1.1 draws on the
workload at 1.125 GHz (51.21 mW), so the grade fits the power that the chip
plans for each slice.

=================================== ================== ==================
Target                              D0                 Grade
=================================== ================== ==================
core_clk period                     0.8889 ns          0.8 ns
FIFO word and reset pin bound       888.9 ps           800 ps
Scan port budget, core chains       355 ps             320 ps
Trigger bound                       16 cycles, 14.2 ns 16 cycles, 12.8 ns
Power on the workload               46.2 mW at most    51.2 mW at most
=================================== ================== ==================

The lane FIFO words and each asynchronous reset pin are bounded to one
core period, and the pointers keep their 350 ps. A FIFO word stays stable
for more than two core periods (1.6 ns)
before the deskew queue loads it, so the bound still leaves a period of
margin. In the functional mode the scan ports of core chains 4 to 19 keep
40% of the period on each side, in whole ps, and those of lane chains 0
to 3 keep their 400 ps against the lane clocks.

Port Budgets
============

The port delays are fixed in ps and do not follow the period, so every
interface path inside the block loses the whole 88.9 ps. The budget inside
the block is the period less the outside delay and the 25 ps of setup
uncertainty, as given in the following table.

======================== ======== =========== =========== ================================
Port                     Outside  Inside, D0  Inside      Path inside the block
======================== ======== =========== =========== ================================
trace_valid, trace_data  445 ps   419 ps      330 ps      output register to pin
trigger                  480 ps   384 ps      295 ps      trigger register to pin
timestamp                355 ps   509 ps      420 ps      pin to port register
trace_ready              400 ps   464 ps      375 ps      pin to output stage load and pop
======================== ======== =========== =========== ================================

Cycle Behaviour
===============

The grade's RTL is D0's with IDENT_BASE raised from 8'h17 to 8'h18 in the
package, and nothing else. Synthesis at 0.8 ns keeps D0's 15,017 registers
and infers the same 408 clock gates in front of 3,815 of them. The
synthesized netlist is proved equivalent to D0's RTL with the grade's
package in place of D0's, and the two packages are checked to differ in
IDENT_BASE alone, so the grade behaves as D0 in every cycle.

Every latency of section "Latency and Throughput" counts in core cycles
and holds unchanged. The trigger is seen at the pin 10 to 13 cycles after
t0, which is 8.0 to 10.4 ns at the grade, and a held trigger pulse lasts at
least two core cycles, 1,600 ps. A link at 1.0 GHz offers at most 800
flits per 1,000 core cycles, so the capacity of one flit per core cycle is
shown with the lanes clocked at the core period, as for D0.

Identification and Spare Cells
==============================

IDENT reads 64'h4652_5000_0006_1800. The base part is 8'h18 and the metal
part 8'h00, each bit on a tie pair of its own as in C0 and D0, so a metal
change on the grade raises the metal part. The following table gives the
grade beside D0.

========= ===================== ========================= ====== ======
Release   Build                 IDENT                     Base   Metal
========= ===================== ========================= ====== ======
1.7       D0                    64'h4652_5000_0006_1700   8'h17  8'h00
1.8       1.25 GHz grade of D0  64'h4652_5000_0006_1800   8'h18  8'h00
========= ===================== ========================= ====== ======

The spare islands are D0's in number and contents, 48 at k-means centres
of the registers and one in each lane region (section "Compact Derivative
C0"). Because the grade is placed anew, the islands and the tie pairs stand
where the grade's own placement puts them, not at D0's places.

===========================================================================
1.4 GHz Grade of D0
===========================================================================

The 1.4 GHz grade of D0 is D0's function, outline, pins and spare islands
laid out anew at a core_clk period of 0.714 ns, and is release 1.10, which
replaces the grade's first layout, release 1.9. The
lane clocks keep their period of 1.0 ns and scan_clk its 10 ns. The grade
takes the place of D0, C0 or the 1.25 GHz grade: its LEF equals D0's byte
for byte, and its pins, pin order and outline are D0's. It is built from
D0's patched sources with the grade's own patches in a build of its own
(build/frp_d0_1g4, settings in flow/frp_d0_1g4.mk).

Targets
=======

Every target of D0 holds at the shorter period, with the changes given in
the following table. The power limit is the 1.25 GHz grade's, what
release 1.1 draws on the workload at 1.125 GHz.

=================================== ================== ================== ==================
Target                              D0                 1.25 GHz grade     1.4 GHz grade
=================================== ================== ================== ==================
core_clk period                     0.8889 ns          0.8 ns             0.714 ns
FIFO word and reset pin bound       888.9 ps           800 ps             714 ps
Scan port budget, core chains       355 ps             320 ps             285 ps
Trigger bound                       16 cycles, 14.2 ns 16 cycles, 12.8 ns 16 cycles, 11.4 ns
Power on the workload               46.2 mW at most    51.2 mW at most    51.2 mW at most
=================================== ================== ================== ==================

A FIFO word stays stable for more than two core periods (1.43 ns) before
the deskew queue loads it, so the words' bound of one period still
leaves a period of margin.

Port Budgets
============

The port delays stay fixed in ps, so every interface path inside the block
loses 175 ps against D0. The budget inside the block is the period less
the outside delay and the 25 ps of setup uncertainty, as given in the
following table.

======================== ======== =========== =========== ================================
Port                     Outside  Inside, D0  Inside      Path inside the block
======================== ======== =========== =========== ================================
trace_valid, trace_data  445 ps   419 ps      244 ps      output register to pin
trigger                  480 ps   384 ps      209 ps      trigger register to pin
timestamp                355 ps   509 ps      334 ps      pin to port register
trace_ready              400 ps   464 ps      289 ps      pin to output stage load and pop
======================== ======== =========== =========== ================================

Cycle Behaviour
===============

The grade's RTL is D0's with IDENT_BASE raised from 8'h17 to 8'h19 in the
package, and nothing else. Synthesis at 0.714 ns keeps D0's 15,017
registers and infers the same 408 clock gates in front of 3,815 of them.
The synthesized netlist is proved equivalent to D0's RTL with the grade's
package in place of D0's, and the two packages are checked to differ in
IDENT_BASE alone, so the grade behaves as D0 in every cycle.

Every latency of section "Latency and Throughput" counts in core cycles
and holds unchanged. The trigger is seen at the pin 10 to 13 cycles after
t0, which is 7.1 to 9.3 ns at the grade, and a held trigger pulse lasts at
least two core cycles, 1,428 ps.

Identification and Spare Cells
==============================

IDENT reads 64'h4652_5000_0006_1900. The base part is 8'h19 and the metal
part 8'h00, each bit on a tie pair of its own, so a metal change on the
grade raises the metal part. The following table gives the grade beside
D0 and the 1.25 GHz grade.

========= ===================== ========================= ====== ======
Release   Build                 IDENT                     Base   Metal
========= ===================== ========================= ====== ======
1.7       D0                    64'h4652_5000_0006_1700   8'h17  8'h00
1.8       1.25 GHz grade of D0  64'h4652_5000_0006_1800   8'h18  8'h00
1.9       1.4 GHz grade of D0   64'h4652_5000_0006_1900   8'h19  8'h00
========= ===================== ========================= ====== ======

The spare islands are D0's in number and contents. Because the grade is
placed anew, the islands and the tie pairs stand where its own placement
puts them.

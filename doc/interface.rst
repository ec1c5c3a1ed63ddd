..
   ===========================================================================
   interface.rst
   Port and register behaviour of the flit reassembly probe
   ===========================================================================

=================================
 frp Interface
=================================

.. sectnum::
   :suffix: .

This document gives what is seen at the ports and registers of ``frp``.
The design behind them is described in the frp Block Specification.
Cycles are core_clk cycles unless a lane clock is named, t0 is the cycle in
which the last word of a message's last flit leaves its lane FIFO, n =
min(L, 4) for a message of L flits, and D = t0+5+n is the cycle in which
the message is decoded.

===========================================================================
Ports
===========================================================================

The ports are given in the following table, in the order of the module
header. FILTER_COUNT is a parameter from 4 to 12, with a default of 6.

===================== ===== ====== ========== ========================================================
Port                  Dir   Width  Clock      Timing
===================== ===== ====== ========== ========================================================
core_clk              in    1      \-         0.8889, 0.8 or 0.714 ns, by build
core_rst_n            in    1      async      active low, at least 8 core cycles
rx_rst_n              in    1      async      active low, at least 8 cycles of each clock
rx_clkN (N = 0 to 3)  in    1      \-         1.0 ns, forwarded with lane N
rx_validN             in    1      rx_clkN    stable 250 ps before to 250 ps after the edge
rx_dataN              in    32     rx_clkN    stable 250 ps before to 250 ps after the edge
trace_valid           out   1      core_clk   registered, output delay 445 ps
trace_data            out   160    core_clk   registered, output delay 445 ps
trace_ready           in    1      core_clk   input delay 400 ps
trigger               out   8      core_clk   registered, output delay 480 ps
timestamp             in    48     core_clk   input delay 355 ps
scan_clk              in    1      \-         10 ns in shift, may run or stop in functional operation
scan_mode             in    1      static     0 in functional operation
scan_en               in    1      scan_clk   0 in functional operation
scan_in               in    20     scan_clk   4 ns each side in shift, unused in the RTL
scan_out              out   20     scan_clk   4 ns each side in shift, tied low in the RTL
===================== ===== ====== ========== ========================================================

The core_clk period is that of the build. D0 (release 1.7) runs at
0.8889 ns, its 1.25 GHz grade (release 1.8) at 0.8 ns and its 1.4 GHz
grade (releases 1.9 and 1.10) at 0.714 ns. The earlier releases run at
0.8889 ns, except release 1.2, the first 1.25 GHz grade, at 0.8 ns.

Delays on core_clk are counted from the mean core_clk arrival at the
registers, and lane delays from the lane's clock pin. Every port is
driven by a BUFx4_ASAP7_75t_R and loaded with 4 fF.

In functional operation the scan ports carry no data, because scan_en
holds every scan flop on its functional input. The functional constraints
still time each scan port against the clock of its chain with 40% of that
period on each side, as in shift. Chains 0 to 3 are timed against rx_clk0
to rx_clk3 with 400 ps, and chains 4 to 19 against core_clk with 40% of
the build's period in whole ps, which is 355 ps at 0.8889 ns, 320 ps at
0.8 ns and 285 ps at 0.714 ns.

===========================================================================
Lanes
===========================================================================

Words
=====

Lane N delivers one 32-bit word at each rising edge of rx_clkN at which
rx_validN is high. Words with rx_validN low are idle and are ignored.
Lane k carries bits 32k+31 to 32k of a flit, and the four words of one
flit must be sent in the same link cycle. The words of one flit may
reach the pins up to two link cycles apart. Greater skew is outside the
specification.

Flits and Messages
==================

Lane 3 carries the link header in flit bits 127 to 112, laid out as in the
following table.

============ ========== ============================================
Bits         Field      Values
============ ========== ============================================
127:123      VC         0 to 31, VC 31 for configuration packets
122:120      class      0 REQ, 1 SNP, 2 RSP, 3 DAT, 4 WB, 5 NCB
119          first      1 on the first flit of a message
118          last       1 on the last flit of a message
117:112      reserved   ignored
============ ========== ============================================

A message is one to five flits on one VC, the first with first set and the
last with last set. Messages on different VCs may interleave at flit
granularity. Classes 6 and 7 are illegal. The legal lengths are 1 for
REQ, SNP and RSP, 5 for DAT and WB, and 1 to 5 for NCB, and a message of
another length is traced with its error bit set. Every flit that breaks
these rules is handled by the VC tracker's state table in the frp Block
Specification, section "VC Tracker".

Training
========

After every release of rx_rst_n, each lane must send TRAIN (32'h5A5A_A5A5)
with valid high for at least 16 link cycles, then MARK (32'h3CC3_C33C) on
all four lanes in the same link cycle, and then flits. The first flit may
follow the marker in the next link cycle. Flits sent before the marker
are lost. STATUS bit 0 reads 1 once the marker has been seen on all four
lanes.

Crossing Time
=============

A word captured at a rising edge C of its lane clock is written into the
lane FIFO at the next lane edge and passes a two-flop pointer
synchronizer. Cycle t0 for a message therefore starts more than one link
cycle plus one core cycle, and at most one link cycle plus three core
cycles, after the capture edge of the last word of its last flit. The
exact figure depends on the phase between the clocks and on how the
synchronizer resolves.

===========================================================================
Resets
===========================================================================

Both resets are asynchronous at the pins and act 2 to 3 cycles of each
domain's clock after the pin changes, on assertion and on release. Every
clock must run during reset. Either reset may be asserted again at any
time after its release, each low pulse keeping its minimum width.

Link Reset
==========

No word is received from at most 3 link cycles after rx_rst_n falls until
the marker ends training. When the reset reaches the core side, every open message
is aborted and counted once in its VC's drop count and in LINK_ABORTS,
and every VC that was ignoring the rest of a dropped message returns to
idle without a count. Messages already complete are traced as usual. The
configuration, the filters and all counters are kept. After training, a
first flit on any VC starts a new message.

Core Reset
==========

A core reset clears the configuration, every filter, every counter and
the output queue. trace_valid and trigger are 0 from at most 3 cycles
after core_rst_n falls until the cycle after the reset is released, and
trace_ready is ignored in that time. In release 1.1 a held trigger pulse
ends when the reset reaches the logic, so a pulse raised in the last cycle
before that can be one cycle long. A message that hits in the first cycle
after the release gives a pulse of two cycles. Records and triggers of messages in
flight when core_rst_n falls may appear only until the reset reaches the
logic. Alignment is kept, so no training is needed.

A message whose first flit is captured at the lane pins after core_rst_n
rises is always processed, because its first flit reaches the VC tracker
at least one link cycle plus three core cycles later, after the reset has
been released inside. A message whose first flit reached the tracker
before the reset and whose other flits follow it is counted once in
PROTOCOL_ERRORS and in its VC's drop count, and the rest of it is
ignored.

===========================================================================
Trace Out
===========================================================================

Handshake
=========

A record is transferred at each rising edge of core_clk at which
trace_valid and trace_ready are both high. While trace_valid is high and
no transfer takes place, trace_data holds its value. After a transfer the
next record, if any, is presented in the following cycle, so one record
can be transferred in every cycle. trace_ready is not registered, and the
block never waits for it. Records leave in the order in which the output
queue accepted them.

Output Queue
============

The output queue has four entries, the presented record included. A
message's record or a packet's read response reaches the queue in cycle
D+3, and at most one reaches it in a cycle. The occupancy is taken at the
start of that cycle, with no credit for a transfer in the same cycle. A
trace record is accepted at an occupancy of 2 or less and is otherwise
dropped and counted in TRACE_DROPS. A read response is accepted at an
occupancy of 3 or less and is otherwise lost and counted in
RESPONSE_DROPS. An accepted entry is presented on trace_data at the
earliest in cycle D+4.

Formats
=======

Both kinds of entry are 160 bits, as given in the following table.

========== ================================= =====================================
Bits       Trace record                      Read response
========== ================================= =====================================
159:144    filter hits, bit f for filter f,  0
           bits 159:150 0 with 6 filters
143:96     timestamp                         timestamp
95:91      VC                                31
90:88      class, 0 to 5                     7
87:85      length L                          register address [11:9]
84:79      opcode                            register address [8:3]
78:76      address [45:43]                   register address [2:0]
75:68      address [42:35]                   tag
67:64      address [34:31]                   0
63:33      address [30:0]                    register data [63:33]
32:21      transaction ID                    register data [32:21]
20:13      source node                       register data [20:13]
12:5       destination node                  register data [12:5]
4:2        cache state                       register data [4:2]
1          poison                            register data [1]
0          error                             register data [0]
========== ================================= =====================================

In a trace record, bits 95 to 0 are the message's summary. Fields that the
message's class does not take read 0, as given in the following table.
The payload positions refer to flit 0.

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

The payload positions of the fields in flit 0 are opcode 111:106,
transaction ID 105:94, source node 93:86, destination node 85:78, address
77:32, cache state 31:29 and poison 28. The error bit is set when the
length is not legal for the class.

The hits field carries every enabled filter that hit the message,
whether or not its trace enable is set, and its bits at or above
FILTER_COUNT are 0. A record is made when at least one hitting filter has
its trace enable set. The timestamp of a record or a response is the
value of the timestamp pins sampled at the rising edge that ends cycle
D−1 of its message or packet.

===========================================================================
Trigger
===========================================================================

In release 1.0, trigger[i] is high for exactly one cycle, cycle D+4 =
t0+9+n, for each message that hits a filter whose trigger enable is set
and whose trigger select is i. Several hitting filters with the same select
give one pulse. Messages decoded in consecutive cycles give pulses in
consecutive cycles. The trigger lines do not depend on trace_ready or on
the output queue. The pulse rises at the pin 10, 11, 12, 13 and 13 cycles
after t0 for L = 1 to 5, against the specification's limit of 16.

From release 1.1 (ECO 1) on, each line is held for a second cycle.
trigger[i] is high in cycle c when release 1.0 would raise it in cycle c
or in cycle c-1, and the rising edge keeps its cycle. The following table
gives the line for messages that raise it in the cycles named.

=========================== ==================================================
Raised in (release 1.0)     trigger[i] in release 1.1
=========================== ==================================================
c                           high in c and c+1, exactly two cycles
c and c+1                   high in c to c+2, three cycles
c and c+2                   high in c to c+3, four cycles, one pulse
c and c+3                   high in c and c+1, low in c+2, high in c+3, c+4
=========================== ==================================================

A pulse is two cycles or longer, except where a core reset cuts it (see
Core Reset). Each line stays a core_clk register driven to the pin through
its port buffer, with the output delay of 480 ps and its pin on the east
edge.

Every later build behaves as release 1.1 in cycles of its own core_clk,
so the shortest held pulse is two core cycles. That is 1,777.8 ps at
0.8889 ns, 1,600 ps in the 1.25 GHz grades (release 1.2 and D0's) and
1,428 ps in the 1.4 GHz grade.

===========================================================================
Configuration
===========================================================================

Packets
=======

Software reaches the registers with one-flit packets on VC 31, with first
and last set and a legal class. The payload fields are given in the
following table.

=========== =============== ===========================================
Bits        Field           Use
=========== =============== ===========================================
111:108     command         0 write, 1 read, 2 to 15 ignored
107:96      address         register word address
95:88       tag             returned in the read response
87:64       \-              ignored
63:0        data            write data
=========== =============== ===========================================

A write returns nothing. A read returns one read response. A packet with
a command from 2 to 15 changes no register and returns no response. A
packet never hits a filter, counts or triggers, but every packet is
counted in MESSAGES. Software may have at most 16 packets
unacknowledged. It sends up to 15 writes, then one read, and waits for the
read's response before sending the next packet. A packet that breaks this
rule can find VC 31's ring full and be dropped as an overflow.

Software sends no packet before the marker, because such a packet is lost
without a count. At a link reset, a packet that has not reached the VC
tracker is lost without a count, and one that has is executed and
answered. A read outstanding when rx_rst_n falls is therefore either
lost or answered within 106 core cycles of the fall, with trace_ready high
from then on. Once 106 cycles have passed without a response, software
takes the read as lost and sends it again after training, with the writes
sent since the previous response. The bound is derived in the frp Block
Specification, section "Latency under Contention".

Register Map
============

Every register is 64 bits wide and readable. Unmapped addresses, including
those of filters at or above FILTER_COUNT, read 0, and writes to them or
to read-only registers are ignored. The registers are given in the
following table, for f from 0 to FILTER_COUNT − 1 and k from 0 to 9. Bits
not listed read 0. At the default FILTER_COUNT of 6 the filters occupy
0x100 to 0x1B5, and IDENT reads 64'h4652_5000_0006_0100 up to release 1.3.

IDENT reads the same value in releases 1.0 to 1.3 (the slice, ECO 1, the
first 1.25 GHz grade and the low-power revision), so software cannot tell
those builds apart. From base B0 (release 1.4) on, bits 15:8 of IDENT name
the base and bits 7:0 the metal change made on it. Base B0 reads
64'h4652_5000_0006_1400, and B1 (release 1.5), its first metal change,
reads 64'h4652_5000_0006_1401. C0 (release 1.6), a new base in a smaller
outline, reads 64'h4652_5000_0006_1600. D0 (release 1.7) reads
64'h4652_5000_0006_1700, its 1.25 GHz grade (release 1.8)
64'h4652_5000_0006_1800 and its 1.4 GHz grade (releases 1.9 and 1.10)
64'h4652_5000_0006_1900.

.. list-table::
   :header-rows: 1
   :widths: 20 18 8 10 44

   * - Address
     - Register
     - Access
     - Reset
     - Contents
   * - 0x000
     - IDENT
     - RO
     - constant
     - [63:32] 32'h4652_5000, [23:16] FILTER_COUNT, [15:8] base, [7:0] metal
       change (16'h0100 up to release 1.3, 16'h1400 in base B0, 16'h1401
       in B1, 16'h1600 in C0, 16'h1700 in D0, 16'h1800 in D0's 1.25 GHz
       grade, 16'h1900 in D0's 1.4 GHz grade)
   * - 0x001
     - STATUS
     - RO
     - 0
     - [0] aligned, [1] lost (from B1 on, 0 before B1)
   * - 0x002
     - TRACE_DROPS
     - RO
     - 0
     - [31:0] trace records dropped, wraps
   * - 0x003
     - RESPONSE_DROPS
     - RO
     - 0
     - [31:0] read responses lost, wraps
   * - 0x004
     - PROTOCOL_ERRORS
     - RO
     - 0
     - [31:0] protocol drops, wraps
   * - 0x005
     - OVERFLOW_DROPS
     - RO
     - 0
     - [31:0] ring overflow drops, wraps
   * - 0x006
     - LINK_ABORTS
     - RO
     - 0
     - [31:0] open messages aborted by a link reset, wraps
   * - 0x007
     - MESSAGES
     - RO
     - 0
     - [31:0] messages and packets read out, wraps
   * - 0x010 + w
     - VC_DROPS w, w 0 to 7
     - RO
     - 0
     - [16i+15:16i] drop count of VC 4w+i for i 0 to 3, saturates at
       16'hFFFF
   * - 0x100 + 0x20·f + k
     - MATCH f, word k
     - RW
     - 0
     - compare vector bits [64k+63:64k], except word 9, which holds
       [607:576] in [31:0]
   * - 0x10A + 0x20·f + k
     - MASK f, word k
     - RW
     - 0
     - same layout as MATCH, 1 compares the bit
   * - 0x114 + 0x20·f
     - CONTROL f
     - RW
     - 0
     - [0] enable, [1] trace enable, [2] trigger enable, [6:4] trigger
       select
   * - 0x115 + 0x20·f
     - COUNT f
     - RW
     - 0
     - [31:0] event counter, wraps

STATUS bit 0 reads 0 after a link reset until the marker is seen. From B1
on, STATUS bit 1 is set by every drop that OVERFLOW_DROPS, TRACE_DROPS or
RESPONSE_DROPS counts and holds until the core reset, so one read tells
whether the block has dropped data. The drops that a STATUS read sees are
given in the frp Block Specification, section "Metal Change B1". The core
reset clears every register except IDENT and STATUS bit 0, and a link
reset clears only STATUS bit 0.

The compare vector is {summary[95:0], message[511:0]}, where message bits
127 to 0 are flit 0, header included, bits 255 to 128 are flit 1, and so
on, with flits beyond the message's length at zero. The fifth flit of a
five-flit message is not in the vector. Filter f hits a message when its
enable is set and ((vector ^ match) & mask) = 0, and each hit adds one to
COUNT f.

Order of Access
===============

Every packet is ordered with the messages in the order in which they are
read out of the reassembly buffer, which is the order in which they
completed. A write affects exactly the messages read out after the packet.
A read of a filter register, TRACE_DROPS or RESPONSE_DROPS returns exactly
the effect of the messages read out before the packet. A read of MESSAGES
counts the messages and packets read out up to and including the packet,
because each is counted at the end of its cycle D.

Reads of STATUS, PROTOCOL_ERRORS, OVERFLOW_DROPS, LINK_ABORTS and VC_DROPS
return the counts made at or before the edge that starts the packet's
cycle D+1, which can include drops of flits that reach the VC tracker
after the packet, so they match the packet stream only when no flit is in
flight. A drop is decided in the tracker in cycle t0+2 of the flit that
causes it, and the VC's drop count and the global counter change two
edges later, at the edge that ends t0+3.

Register Stages
===============

A packet passes the configuration stages in its own slot, and each
register is written and read at the stage that uses it. The stages are
given in the following table, relative to the packet's cycle D. A write is
made at the edge that ends the named cycle.

=============================== =========== =================== ============
Register                        Written in  Read in             Used by a
                                                                message in
=============================== =========== =================== ============
MATCH and MASK, words 0 to 7    D           D+1                 D
MATCH and MASK, words 8 and 9   D+1         D+1                 D+1
CONTROL                         D+2         D+2                 D+2
COUNT                           D+2         D+2                 D+2
IDENT, STATUS, MESSAGES         \-          D+1                 \-
PROTOCOL_ERRORS,                \-          D+1                 \-
OVERFLOW_DROPS, LINK_ABORTS,
VC_DROPS
TRACE_DROPS, RESPONSE_DROPS     \-          D+3, before that    \-
                                            cycle's accept
                                            decision
=============================== =========== =================== ============

===========================================================================
Requests That Meet
===========================================================================

The following table gives the outcome wherever two requests can meet on
one address or resource in one cycle, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - A configuration write and a hit on one filter or counter in one
       cycle
     - They never meet. The packet holds its own slot in the pipeline, so
       no message is at the register's stage in that cycle. Messages read
       out before the packet see the old value and count from it, and
       messages read out after see the new one and count from the written
       value.
   * - A read of a counter that is counting
     - The read returns the count of every hit of the messages read out
       before the packet and none after. Counts wrap at 2^32.
   * - A trace record and a read response for the last queue entry
     - They cannot reach the queue in one cycle. At an occupancy of 3 a
       record is dropped and counted, and a response is accepted. At an
       occupancy of 4 both are refused and counted. A response finds 3 or
       fewer entries whenever software keeps to one outstanding read.
   * - A read response and a trace record in one cycle
     - Impossible, because a response travels in its packet's slot and a
       packet never hits.
   * - A read while a filter traces every message
     - The packet gets its response and no record, count or trigger.
   * - Two messages that raise one trigger line two or fewer cycles apart
       (release 1.1)
     - Each rising edge keeps its cycle, and the held pulses join into one
       high stretch with no low cycle. Raises three cycles apart give one
       low cycle between two pulses.
   * - A core reset during a held trigger pulse (release 1.1)
     - The pulse ends when the reset reaches the logic, and the line stays
       0 until the cycle after the release.
   * - A link reset during an open message
     - The message is aborted and counted once in its VC's drop count and
       in LINK_ABORTS, and none of its flits is read. Its remaining flits
       are not received. The VC starts at the next first flit after
       training.
   * - A link reset while a VC ignores the rest of a dropped message
     - The VC returns to idle without a count, and the next first flit on
       it after training starts a new message.
   * - A flit in the aligner's flit register in the first cycle in which
       the VC tracker sees the link reset
     - The flit is discarded without a count. If it continues an open
       message, that message is aborted and counted like every other open
       message. If it is a first flit, its message is lost without a
       count.
   * - A core reset during a transfer on trace out
     - The record presented at the edge at which the reset reaches the
       output register is transferred if trace_ready is high at that edge
       and is otherwise withdrawn. Every queued record is discarded without
       a count, and trace_valid stays low until the cycle after the reset
       ends.
   * - A release and a write on one VC in one cycle
     - The full test for the write uses the read pointer before the
       release, and both pointers are updated at the end of the cycle. A
       flit that finds the ring full in that cycle is dropped as an
       overflow even though the release frees slots.
   * - Two drops on one VC in one cycle
     - A first flit that ends an open message and is itself illegal adds
       2 to the VC's drop count and 2 to PROTOCOL_ERRORS. A legal first
       flit on an open VC never finds the ring full, because the restore
       frees the open message's slots.
   * - A drop on a VC whose drop count is 16'hFFFF
     - The count stays at 16'hFFFF, and the global counter still counts.
   * - trace_ready changing every cycle
     - Each record is transferred exactly once, at an edge at which
       trace_valid and trace_ready are both high, and in order. Records
       refused by the queue are counted in TRACE_DROPS, so records
       transferred plus TRACE_DROPS equals records made.
   * - A write and a read of one register in consecutive packets
     - The read returns the written value.
   * - A configuration write and a message on different filter words in
       one cycle
     - The order is fixed by the packet's slot and by the register
       stages given above. Each message uses the values written by every
       packet read out before it.

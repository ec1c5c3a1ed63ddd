..
   ===========================================================================
   protocol_models.rst
   Murphi models of the frp reassembly rules
   ===========================================================================

=================================
 frp Protocol Models
=================================

.. sectnum::
   :suffix: .

===========================================================================
Models
===========================================================================

The reassembly rules of the VC tracker, the completion queue and the
reader are checked in two Murphi models with the rumur model checker. The
messages model (``model/messages.m``) holds the state table of the tracker
for two VCs without timing. The pipeline model (``model/pipeline.m``) runs
the tracker, the completion queue, the buffer and the reader clock by
clock. Both take their rules from the frp Block Specification, sections
"VC Tracker", "Completion Queue" and "Reader and Release Timing". ``make
model`` runs both and fails if either finds an error or runs past five
minutes.

The sizes of each model are given beside the design's in the following
table.

============================== ======== ================== ==================
Size                           Design   Messages model     Pipeline model
============================== ======== ================== ==================
VCs                            32       2                  2
Ring slots per VC              16       4                  4
Pointer width                  5        3                  3
Longest message (flits)        5        3                  3
Flits read of one message      4        all (no timing)    2
Completion queue entries       128      one list per VC    4
============================== ======== ================== ==================

A ring of 4 slots is the smallest in which a ring fills, a message crosses
the wrap and a second message follows it. With a longest message of 3
flits, a count of 3 in the open state stands for the sixth flit. The
pipeline reads 2 of 3 flits so that, as in the design, the last flit of a
long message is released without being read.

Each flit written to a ring slot carries the model's own record of its VC,
message and position, so that every later check compares the design's
pointers with data rather than with themselves. A message's id is taken
back when it is dropped, which keeps the ids of the messages that complete
on a VC consecutive. Slots, queue entries and registers are undefined while
idle.

===========================================================================
Checks
===========================================================================

The checks of each model are listed in the following table.

=========================================================== ======== ========
Check                                                       Messages Pipeline
=========================================================== ======== ========
Every (state, flit) pair matches exactly one row            yes
A restored write pointer equals the message start           yes      yes
No flit is written over a held flit                         yes      yes
The ring holds exactly the completed and open messages, in  yes
queue order, and nothing of a dropped message
Messages leave each VC in order with the right flits        yes      yes
A legal message of 3 flits completes from any state once    yes
the VC has drained
The message register holds exactly the message's flits,              yes
unused flits cleared, in completion order across VCs
No read of a slot that holds no flit                                 yes
No slot read and written at one edge, none written one edge          yes
after its last read
The completion queue never overflows                                 yes
The reads owed stay within their bound                               yes
The reader drains from every state (liveness)                        yes
=========================================================== ======== ========

The reads owed are the quantity O of the specification's bound on pending
reads. They count the reads due for the descriptor register, the queue and
the reader's current message, plus min(k, R − 1) for each open message of
k flits, where R is the most reads of one message. The specification
proves O ≤ (R − 1)V + 2 for V VCs that can be open, which is 95 at full
size. In the pipeline model both VCs can be open and R = 2, so the bound
is 4.

The pipeline model also has four cover properties, each of which must be
reached: the reads owed at their bound, three descriptors in the queue, a
write two edges after the slot's last read (the closest that the
specification allows), and more slots held than the first queue proof
allowed.

Each check is seen to fail on a planted fault. ``make model-variants``
copies a model with its constant ``VARIANT`` set and passes only when the
checker fails with the expected message. The variants are given in the
following table.

========= ======= ============================================ ============================================
Model     VARIANT Fault                                        Failing check
========= ======= ============================================ ============================================
messages  1       restore rebuilt from the 4-bit start slot    restored write pointer is not the message
                                                               start
messages  2       dropping VC ignores flits up to a last       a legal message completes on an idle link
                  flit, and a link reset leaves it dropping
messages  3       ring full one slot late                      flit written over a held flit
messages  4       first flit on an open VC without a restore   a legal message completes on an idle link
messages  5       overflow row as first written (first         flit with more than one action in the state
                  finding)                                     table
pipeline  1       full check sees the release of its own       slot written one edge after its last read
                  cycle
pipeline  2       descriptor pushed without its register       read of a slot that holds no flit
                  stage
pipeline  3       held-slot bound as first stated (second      held flits within the stated bound
                  finding)
pipeline  5       restore rebuilt from the 4-bit start slot    restored write pointer is not the message
                                                               start
========= ======= ============================================ ============================================

===========================================================================
Rules Settled for the Models
===========================================================================

The following points were not spelled out by the specification when the
models were written and were settled as stated here. Point 1 is now part
of the specification.

1. A first flit on an open VC restores the write pointer before the full
   check for the new message, so the new message sees the slots that the
   old one freed. Because the old message held at least one slot, the new
   first flit never finds the ring full.
2. An illegal class and a continuation or illegal packet on VC 31 take the
   same rows of the state table, so the messages model has one illegal
   flit kind. The pipeline model has no illegal flits, since their rows
   act like the sixth-flit row that it does have.
3. A link reset is one step with no flit. Its length does not change the
   tracker's state. The design also discards without a count a flit that
   is in the aligner's flit register when the reset arrives, which the
   models do not represent.
4. A core reset clears every VC, the queue, the reader and the registers
   between them in one step. Completed messages that were not read out are
   lost with it.
5. The messages model reads all flits of a message to check the ring. Only
   the pipeline model reads at most 2 and releases the rest unread.
6. The drop counters and the global counters are not modelled. The rows
   only decide which counter a drop goes to.

===========================================================================
Findings
===========================================================================

Two Actions for a Bad Flit on a Full Ring
=========================================

The state table as first written had a row for an open VC that receives an
illegal or sixth continuation (restore, protocol drop) and a row for an
open VC whose ring is full (restore, overflow drop). Both rows match when
such a flit finds the ring full, so the RTL and the reference model could
count the drop in different counters. VARIANT 5 keeps the table as first
written and fails after 147 states with this trace:

1. VC 1: F, C, L (a 3-flit message completes, 3 slots held).
2. VC 1: F (the ring is full, VC 1 is open).
3. VC 1: C with an illegal class. Both rows match.

The same happens for a sixth flit on a full ring. The specification now
states that such a flit is a protocol error, not an overflow, and that the
overflow row applies only to a legal continuation with fewer than five
flits written. The RTL follows this rule. Cases 2 and 3 of the document
"Protocol model counterexamples as tests" describe both forms at full size
for the testbench, but they are not yet part of the testbench and have not
been run.

The Held-Slot Bound of the Queue Proof
======================================

The first proof of the completion queue depth bounded it by the flits
buffered, at most 4 open flits on each of 32 VCs plus one. At the reduced
size that bound is 2 × 2 + 1 = 5 slots. VARIANT 3 checks it as an
invariant and fails after six flits (F, C, C on each VC, with no last
flit). A single run of the same variant restricted to legal flit
sequences, which is not part of ``make model``, failed with this trace:

1. VC 1: FL, then F (VC 1 open with one flit).
2. VC 0: F, C, L (a 3-flit message completes, its reads follow two cycles
   later).
3. VC 1: C, then VC 0: F. VC 0 holds 4 slots until its release and VC 1
   holds 2.

Two things break the argument. A completed message keeps its slots until
the edge after its last read, while flits keep arriving. An open message
can also hold five flits before its sixth flit drops it, so a sender that
omits last markers holds 32 × 5 = 160 slots. Nothing is lost, since each
ring has 16 slots, but the depth is not proved that way.

The specification now bounds reads instead of flits, in the section
"Completion Queue". The pending reads in the queue and the reader are at
most (R − 1)V + 1, and the reads owed, which add the descriptor register
and the open messages, at most (R − 1)V + 2. At full size, with VC 31
never open, these are 94 and 95, so at most 94 of the 128 entries are
used. At the reduced size they are 3 and 4. The pipeline model checks the
second form as an invariant and reaches it, so it is tight there. It does
not check the first form as an invariant, but its queue never overflows
and reaches 3 descriptors, the value of that form. Case 4 of the document
"Protocol model counterexamples as tests" holds more slots than that
first bound at full size. It too is not yet part of the testbench.

Earlier Rules Confirmed
=======================

Restoring from a full 5-bit start, and returning every VC to idle on a
link reset with a legal first flit starting a message in any state, hold
in both models. Variants 1, 2 and 4 of the messages model show what the
checks report without them.

===========================================================================
Results
===========================================================================

The last run of ``make model`` on 4 threads is given in the following
table. The times are the checker's own, and the pipeline's liveness proof
adds about 15 s after them.

========== =========== ============ ========= ===============
Model      States      Rules fired  Time (s)  Result
========== =========== ============ ========= ===============
messages   248,160     4,906,800    57        no error found
pipeline   1,091,240   14,186,120   125       no error found
========== =========== ============ ========= ===============

The pipeline run closed with these lines.

.. code-block:: text

   cover "reads owed reach the derived bound" hit 206592 times
   cover "queue holds three descriptors" hit 70656 times
   cover "held flits exceed the stated bound" hit 38024 times
   cover "slot written two edges after its last read" hit 22016 times
   Status:
           No error found.
   State Space Explored:
           1091240 states, 14186120 rules fired in 125s.

The messages run closed with these lines.

.. code-block:: text

   Status:
           No error found.
   State Space Explored:
           248160 states, 4906800 rules fired in 57s.

``make model-variants`` failed every variant with its expected message.

===========================================================================
Limits of the Models
===========================================================================

The following are not covered by either model:

* the lane receivers, the aligner and training, since flits are taken as
  they reach the tracker, and so the flit discarded at a link reset,
* the header decoder, the filters, configuration and the trace packer,
* the drop counters and global counters, their timing and their
  saturation,
* VC 31's special rule as a separate case (it is folded into the illegal
  flit kind),
* illegal flits in the pipeline model,
* the full sizes, so any fault that needs more than two VCs, more than
  four slots or messages longer than three flits at once is not searched,
* the bank mapping of VCs and the crossbars, because each VC has its own
  memory in the pipeline model,
* message ids beyond two values, so a flit from a message two places back
  on the same VC is not told apart by its id (the ring and ownership
  checks still catch it).

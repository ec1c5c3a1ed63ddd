===============
Protocol models
===============

1. Models
=========

The reassembly rules of the VC tracker, the completion queue and the reader are checked in two Murphi models with the rumur model checker. The messages model holds the state table of the tracker for two VCs without timing. The pipeline model runs the tracker, the completion queue, the buffer and the reader clock by clock. Both take their rules from the specification's sections on the VC tracker, the completion queue and the reader. ``make model`` runs both and fails if either finds an error or runs past five minutes.

The following table gives the sizes of each model beside the design's.

+------------------------------+--------+--------------------+--------------------+
| Size                         | Design | ``messages.m``     | ``pipeline.m``     |
+==============================+========+====================+====================+
| VCs                          | 32     | 2                  | 2                  |
+------------------------------+--------+--------------------+--------------------+
| Ring slots per VC            | 16     | 4                  | 4                  |
+------------------------------+--------+--------------------+--------------------+
| Pointer width                | 5      | 3                  | 3                  |
+------------------------------+--------+--------------------+--------------------+
| Longest message (flits)      | 5      | 3                  | 3                  |
+------------------------------+--------+--------------------+--------------------+
| Flits read of one message    | 4      | all (no timing)    | 2                  |
+------------------------------+--------+--------------------+--------------------+
| Completion queue entries     | 128    | one list per VC    | 4                  |
+------------------------------+--------+--------------------+--------------------+

A ring of 4 slots is the smallest in which a ring fills, a message crosses the wrap and a second message follows it. With a longest message of 3 flits, a count of 3 in the open state stands for the sixth flit. The pipeline reads 2 of 3 flits so that, as in the design, the last flit of a long message is released without being read.

Each flit written to a ring slot carries the model's own record of its VC, message and position, so that every later check compares the design's pointers with data rather than with themselves. A message's id is taken back when it is dropped, which keeps the ids of the messages that complete on a VC consecutive. Slots, queue entries and registers are undefined while idle.

2. Checks
=========

The following table lists what each model checks.

+-----------------------------------------------------------+----------+----------+
| Check                                                     | messages | pipeline |
+===========================================================+==========+==========+
| Every (state, flit) pair matches exactly one row          | yes      |          |
+-----------------------------------------------------------+----------+----------+
| A restored write pointer equals the message start         | yes      | yes      |
+-----------------------------------------------------------+----------+----------+
| No flit is written over a held flit                       | yes      | yes      |
+-----------------------------------------------------------+----------+----------+
| The ring holds exactly the completed and open messages,   | yes      |          |
| in queue order, and nothing of a dropped message          |          |          |
+-----------------------------------------------------------+----------+----------+
| Messages leave each VC in order with the right flits      | yes      | yes      |
+-----------------------------------------------------------+----------+----------+
| A legal message of 3 flits completes from any state once  | yes      |          |
| the VC has drained                                        |          |          |
+-----------------------------------------------------------+----------+----------+
| The message register holds exactly the message's flits,   |          | yes      |
| unused flits cleared, in completion order across VCs      |          |          |
+-----------------------------------------------------------+----------+----------+
| No read of a slot that holds no flit                      |          | yes      |
+-----------------------------------------------------------+----------+----------+
| No slot read and written at one edge, none written one    |          | yes      |
| edge after its last read                                  |          |          |
+-----------------------------------------------------------+----------+----------+
| The completion queue never overflows                      |          | yes      |
+-----------------------------------------------------------+----------+----------+
| Reads owed stay within the bound of section 4.2           |          | yes      |
+-----------------------------------------------------------+----------+----------+
| The reader drains from every state (liveness)             |          | yes      |
+-----------------------------------------------------------+----------+----------+

The pipeline also has four cover properties, each of which must be reached: reads owed at their bound, three descriptors in the queue, a write two edges after the slot's last read (the closest that the specification allows), and more slots held than the first queue proof allowed.

Each check is shown to fail on a planted fault. ``make model-variants`` copies a model with its constant ``VARIANT`` set and passes only when the checker fails with the expected message. The following table gives the variants.

+----------+---------+-----------------------------------------------------+---------------------------------------------------+
| Model    | VARIANT | Fault                                               | Failing check                                     |
+==========+=========+=====================================================+===================================================+
| messages | 1       | restore rebuilt from the 4-bit start slot           | restored write pointer is not the message start   |
+----------+---------+-----------------------------------------------------+---------------------------------------------------+
| messages | 2       | dropping VC ignores flits up to a last flit, and    | a legal message completes on an idle link         |
|          |         | link reset leaves it dropping                       |                                                   |
+----------+---------+-----------------------------------------------------+---------------------------------------------------+
| messages | 3       | ring full one slot late                             | flit written over a held flit                     |
+----------+---------+-----------------------------------------------------+---------------------------------------------------+
| messages | 4       | first flit on an open VC without a restore          | a legal message completes on an idle link         |
+----------+---------+-----------------------------------------------------+---------------------------------------------------+
| messages | 5       | overflow row as first written (section 4.1)         | flit with more than one action in the state table |
+----------+---------+-----------------------------------------------------+---------------------------------------------------+
| pipeline | 1       | full check sees the release of its own cycle        | slot written one edge after its last read         |
+----------+---------+-----------------------------------------------------+---------------------------------------------------+
| pipeline | 2       | descriptor pushed without its register stage        | read of a slot that holds no flit                 |
+----------+---------+-----------------------------------------------------+---------------------------------------------------+
| pipeline | 3       | held-slot bound as first stated (section 4.2)       | held flits within the stated bound                |
+----------+---------+-----------------------------------------------------+---------------------------------------------------+
| pipeline | 5       | restore rebuilt from the 4-bit start slot           | restored write pointer is not the message start   |
+----------+---------+-----------------------------------------------------+---------------------------------------------------+

3. Decisions made to write the models
=====================================

The following points are not spelled out by the specification and were settled as stated here.

1. A first flit on an open VC restores the write pointer before the full check for the new message, so the new message sees the slots that the old one freed. Because the old message held at least one slot, the new first flit never finds the ring full.
2. An illegal class and a continuation or illegal packet on VC 31 take the same rows of the state table, so the messages model has one illegal flit kind. The pipeline model has no illegal flits, since their rows act like the sixth-flit row that it does have.
3. A link reset is one step with no flit, because flits cannot arrive during it. Its length does not change the tracker's state.
4. A core reset clears every VC, the queue, the reader and the registers between them in one step. Completed messages that were not read out are lost with it.
5. The messages model reads all flits of a message to check the ring. Only the pipeline model reads at most 2 and releases the rest unread.
6. The drop counters and the global counters are not modelled. The rows only decide which counter a drop goes to.

4. Findings
===========

4.1 Two actions for a bad flit on a full ring
---------------------------------------------

The state table as first written had a row for an open VC that receives an illegal or sixth continuation (restore, protocol drop) and a row for an open VC whose ring is full (restore, overflow drop). Both rows match when such a flit finds the ring full, so the RTL and the reference model could count the drop in different counters. A run of VARIANT 5 found it after 147 states:

1. VC 1: F, C, L (a 3-flit message completes, 3 slots held).
2. VC 1: F (the ring is full, VC 1 is open).
3. VC 1: C with an illegal class. Both rows match.

The same happens for a sixth flit on a full ring. The specification should state that the protocol row takes precedence: the overflow row applies only to a legal continuation with fewer than five flits written. The model now uses this rule. Cases 2 and 3 of the model counterexample tests replay both forms at full size.

4.2 The held-slot bound of the queue proof
------------------------------------------

The specification bounded the completion queue by the flits buffered, which it said never exceed 129. The reduced bound is 2 x 2 + 1 = 5 slots. VARIANT 3 checks it as an invariant and fails after six flits (F, C, C on each VC, with no last flit). A one-off run of the same variant restricted to legal flit sequences, which is not part of ``make model``, failed with this trace:

1. VC 1: FL, then F (VC 1 open with one flit).
2. VC 0: F, C, L (a 3-flit message completes, its reads follow two cycles later).
3. VC 1: C, then VC 0: F. VC 0 holds 4 slots until its release and VC 1 holds 2.

Two things break the argument. A completed message keeps its slots until the edge after its last read, while flits keep arriving. An open message can also hold five flits before its sixth flit drops it, so a sender that omits last markers holds 32 x 5 = 160 slots. Nothing is lost, since each ring has 16 slots, but the proof of the queue depth does not hold as written.

The proposed proof counts reads instead of flits. Let the reads owed be the reads still due for the descriptor register, the queue and the reader's current message, plus min(k, 3) for each open message with k flits written. A flit adds at most one read owed, and the reader removes one in every cycle that it reads. The reader is idle only with the queue empty, when the reads owed are at most 4 for the descriptor register and 3 for each of the other 31 VCs, 97 in all. The reads owed therefore never exceed 32 x 3 + 2 = 98, and since every descriptor owes at least one read, the queue never holds more than 98 of its 128 entries. At the reduced size the same bound is 2 x 1 + 2 = 4. The pipeline model checks it as an invariant and reaches it, so it is tight there. The queue itself peaked at 3 descriptors of 4. Case 4 of the model counterexample tests holds more than 129 slots at full size and checks that nothing is dropped.

4.3 Earlier rules confirmed
---------------------------

Restoring from a full 5-bit start, and returning every VC to idle on a link reset with a legal first flit starting a message in any state, hold in both models. Both rules come from the design review. Variants 1, 2 and 4 of the messages model show what the checks report without them.

5. Results
==========

The following table gives the last run of ``make model`` on 4 threads, on a shared machine. The times are the checker's own, and the pipeline's liveness proof adds about 15 s after them.

+----------+-----------+-------------+----------+-----------------+
| Model    | States    | Rules fired | Time (s) | Result          |
+==========+===========+=============+==========+=================+
| messages | 248,160   | 4,906,800   | 57       | no error found  |
+----------+-----------+-------------+----------+-----------------+
| pipeline | 1,091,240 | 14,186,120  | 125      | no error found  |
+----------+-----------+-------------+----------+-----------------+

The pipeline run closed with these lines:

.. code-block:: text

   cover "reads owed reach the derived bound" hit 206592 times
   cover "queue holds three descriptors" hit 70656 times
   cover "held flits exceed the stated bound" hit 38024 times
   cover "slot written two edges after its last read" hit 22016 times
   Status:
           No error found.
   State Space Explored:
           1091240 states, 14186120 rules fired in 125s.

The messages run closed with these lines:

.. code-block:: text

   Status:
           No error found.
   State Space Explored:
           248160 states, 4906800 rules fired in 57s.

``make model-variants`` failed every variant with its expected message.

6. What the models leave out
============================

The following are not covered by either model:

* the lane receivers, the aligner and training, since flits are taken as they reach the tracker
* the header decoder, the filters, configuration and the trace packer
* the drop counters and global counters, and their saturation
* VC 31's special rule as a separate case (it is folded into the illegal flit kind)
* illegal flits in the pipeline model
* the full sizes, so any fault that needs more than two VCs, more than four slots or messages longer than three flits at once is not searched
* the bank mapping of VCs and the crossbars, because each VC has its own memory in the pipeline model
* message ids beyond two values, so a flit from a message two places back on the same VC is not told apart by its id (the ring and ownership checks still catch it)

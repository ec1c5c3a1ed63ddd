..
   ===========================================================================
   integration.rst
   Integration notes for the flit reassembly probe
   ===========================================================================

=================================
 frp Integration Notes
=================================

.. sectnum::
   :suffix: .

The frp block is one debug slice of the coherent mesh, placed once in each
mesh quadrant. It receives the flits that its mesh stop mirrors over four
source-synchronous lanes on its west edge, and sends trace records and
trigger pulses from its east edge to the trace fabric and the
cross-trigger matrix. It is a hard block in ASAP7, one flat level named
``frp``, with eight register-file macros inside, and is built with six
filters (FILTER_COUNT = 6, readable in IDENT). Its ports, registers and
formats are given in the frp Interface, and its design in the frp Block
Specification.

===========================================================================
Clocks
===========================================================================

The block needs the clocks given in the following table. Every clock must
run while either reset is asserted.

=================== =========== ======================================================
Clock               Period      Source and requirements
=================== =========== ======================================================
core_clk            0.8889 ns   chip clock tree, balanced to the block's clock pin
rx_clk0 to rx_clk3  1.0 ns      forwarded by the mesh stop with lane N, one per lane,
                                asynchronous to core_clk and to each other
scan_clk            10 ns       tester, used in scan shift only
=================== =========== ======================================================

The block's own core_clk tree has at most 350 ps of insertion delay and 80
ps of skew. Each lane clock's tree inside the block has at most 120 ps of
insertion delay. The chip tree balances to the insertion delays measured
in run signoff-2, which the following table gives. The Liberty views carry
the same figures as the clock pins' insertion delays.

=================== ======================= ======================= =============
Clock               SS mean (max)           FF mean (max)           Skew SS / FF
=================== ======================= ======================= =============
core_clk            295.6 (308.2)           167.7 (177.1)           29.1 / 19.4
rx_clk0 to rx_clk3  105.3 to 106.8 (108.7)  61.2 to 62.2 (63.9)     4.4 / 3.7
scan_clk (shift)    373.0 (388.0)           200.9 (211.7)           44.2 / 28.8
=================== ======================= ======================= =============

All figures are in ps from the clock pin to the register clock pins, on
extracted parasitics with the derates of the constraints.

The top must bring each lane's data and valid to the pins stable from 250
ps before to 250 ps after the lane clock's rising edge, which in practice
means routing the forwarded clock like its data.

===========================================================================
Resets
===========================================================================

Both resets are active low and asynchronous at the pins. Each must stay
low for at least 8 cycles of every clock that it drives (8 ns for
rx_rst_n, 8 core cycles for core_rst_n), and each takes 2 to 3 cycles of
a domain's clock to act and to release.

The power-on sequence is as follows:

1. Start core_clk and the four lane clocks, with scan_mode and scan_en at
   0.
2. Assert core_rst_n and rx_rst_n together and hold them for at least 8
   ns.
3. Release both. The order does not matter.
4. Have the mesh stop send training on all four lanes: TRAIN
   (32'h5A5A_A5A5) with valid high for at least 16 link cycles, then MARK
   (32'h3CC3_C33C) on all four lanes in one link cycle.
5. Once the marker has been sent, configure the filters with VC 31
   packets. A read of STATUS then returns bit 0 at 1.

Training must follow every release of rx_rst_n, because a link reset
returns the aligner to the unaligned state, and flits sent before the
marker are lost. A link reset alone keeps the configuration and the
counters and aborts the open messages. A core reset alone keeps the
alignment, so no training is needed after it, but clears the filters,
which must be configured again. The effect of each reset alone is given
in the frp Block Specification, section "Resets".

===========================================================================
Software Rule for VC 31
===========================================================================

Configuration packets travel on VC 31 behind the messages that completed
before them, so the reader may reach them only after a long backlog. VC
31 has a ring of 16 slots. Software must therefore keep at most 16 packets
unacknowledged. It sends up to 15 writes, then one read, and waits for
that read's response on trace out before it sends another packet. The
response acknowledges every packet before it. With at most one read
outstanding a read response is never lost, because one entry of the
output queue is kept for it. Packets beyond the rule can be dropped as
ring overflows and are then counted in OVERFLOW_DROPS and in VC 31's drop
count.

Software sends no packet before the marker, because such a packet is lost
without a count. At a link reset, a packet that has not reached the VC
tracker is lost without a count, and one that has is executed and
answered, so nothing tells software which happened. A read outstanding
when rx_rst_n falls is either lost or answered within 106 core cycles of
the fall, with trace_ready high from then on (frp Block Specification,
section "Latency under Contention"). Once 106 cycles have passed without
a response, software takes the read as lost and sends it again after
training, with the writes sent since the previous response.

Every packet is ordered with the messages in completion order, so a
filter written by a packet applies to exactly the messages read out after
it. Counters wrap at 2^32, and the per-VC drop counts saturate at 65,535.

===========================================================================
Scan
===========================================================================

The block has 20 scan chains on scan_in[19:0] and scan_out[19:0]. Chains
0 to 3 hold the registers of lanes 0 to 3 in their lane clock domains, and
chains 4 to 19 the core domain, balanced to within 5%. The macros are not
on the chains. In shift, scan_mode and scan_en are 1 and scan_clk runs at
up to 100 MHz, with 40% of its period (4 ns) for the tester on each side
of the block's scan ports. In functional operation each scan port is
timed against the clock of its chain with the same 40% of that clock's
period, as given in the frp Interface, section "Ports". The ASAP7 scan
flop has only an inverted output, so the chains invert. Every chain ends
on a register that the reset sets, so each scan_out is known once the
resets have been held for the reset sequence. The chain order is fixed
after the clock trees are built, and the listing of every chain, flop by
flop, is written beside the clock tree database (scan_chains.txt) for
pattern generation.

Capture must follow this sequence, to avoid short pulses from the clock
muxes and captures across clock domains:

1. Stop every clock low (scan_clk, core_clk and rx_clk0 to rx_clk3).
2. Set scan_en and scan_mode to 0.
3. Pulse one functional clock domain once (core_clk or one lane clock).
4. Stop that clock low.
5. Return scan_mode and scan_en to 1 before shifting.

===========================================================================
Pins and Floorplan
===========================================================================

The block is a rectangle about 1.5 times as tall as it is wide. The die
is 108.486 × 160.380 um and the core 104.166 × 156.060 um, frozen with the
RTL and the pins at commit 721c887. The derivation is given in the frp
Block Specification, section "Floorplan". The pin sides are given in the following table.

========= ======= ======================================================
Edge      Layer   Pins
========= ======= ======================================================
West      M4      lanes 0 to 3 in order, lane 0 at the south, in four
                  groups 25.92 um apart about the middle of the edge,
                  each lane's clock pin centred in its group with
                  rx_validN beside it and 16 data pins on each side, at a
                  pitch of 0.576 um
East      M4      trace_valid, trace_data, trace_ready, trigger
North     M5      timestamp
South     M5      core_clk, core_rst_n, rx_rst_n, scan ports
========= ======= ======================================================

The exact place of every pin is in the LEF view. VDD and VSS are the
block's M9 straps, 1.6 um wide at a pitch of 21.6 um.

===========================================================================
Requirements on the Top
===========================================================================

The block uses M1 to M7 for signals and M8 and M9 for its power grid. Its
supply pins are its M9 straps, and the top connects its own grid to them.
The top must route no signal over the block on M1 to M7, and may route on
M8 and M9 between the block's straps, which the LEF view obstructs. The
block's static IR drop is held within 2% of the supply on each rail (12.6
mV at 0.63 V), with 2.5 mW for each macro. Run signoff-2 measured 12.22 mV
(1.94%) on the workload, fed at the M9 pins as ideal supplies, at 51.19 mW
in all (31.14 mW of it the macros' estimate). This 2% is the block's
share, so the top's grid must keep its own drop within the chip's budget
less the block's.

The lane pins must not be crowded by other routes at the west edge, so
that each lane's data and clock arrive matched. The trace fabric spans the
quadrant and meets the block at its east pins with the budgets of the frp
Interface, section "Ports". trace_ready enters an unregistered path to the
output stage, so the fabric must drive it 400 ps after the core_clk edge
at the latest.

===========================================================================
Hand-off Views
===========================================================================

``make views`` builds the views given in the following table from the
final routed database and its extraction, for release 1.0 into
build/frp/views, for release 1.1 (ECO 1) into build/frp_eco1/views and for
the 1.25 GHz grade into build/frp_1g25/views and for the low-power
revision into build/frp_lp/views. None of them is committed, and ``make
signoff`` builds the four sets from a clean checkout and checks them.
Release 1.0 and release 1.1 differ in the trigger registers'
clock-to-output arcs and in the netlist, SPEF and GDS. The grade and the
revision are layouts of their own. The four sets have the same pins and
outline, and the revision's LEF is release 1.1's byte for byte.

====================== ==========================================================
File                   Contents
====================== ==========================================================
frp.gds                the merged layout, the macros as the kit's empty cells
frp.lef                outline, every pin on its layer and edge, VDD and VSS on
                       M9, obstructions over M1 to M7 and on the M8 straps
frp_func_ss.lib,       Liberty of the functional mode at SS, TT and FF: setup and
frp_func_tt.lib,       hold of rx_dataN and rx_validN against rx_clkN, the arcs
frp_func_ff.lib        of timestamp, trace_ready, trace_data, trace_valid and
                       trigger against core_clk, and the clock pins' insertion delays
frp_shift_ss.lib,      the same for scan shift, with the scan ports against
frp_shift_tt.lib,      scan_clk
frp_shift_ff.lib
frp.v,                 the final netlist without and with tap and fill cells
frp_physical.v
frp.spef               the extracted parasitics, one RC corner for every corner
frp_func.sdc,          the constraints of each mode, written out resolved
frp_shift.sdc
lane_offset_ss.rpt,    the lane offset report: each lane's offset range, clock
lane_offset_ff.rpt     spread and insertion against the limits, and the data and
                       clock arrivals and offset range of each of its 33
                       capture flops
====================== ==========================================================

Each Liberty view is written in a session with its corner alone loaded,
from the mode's constraints without the port driving cell, because the
model would otherwise count the driver into every arc. ``make check-views``
requires every port in the LEF, the netlist and every Liberty view with
the same direction, and the LEF's size and pin places to equal the
layout's. It compares every table of every timing arc of the six Liberty
views (lanes, core ports, scan ports, clock latency, pulse width and
minimum period) with flat timing of the routed block in a session of the
same mode and corner on the same parasitics, evaluated at the session's
slew and at the 4 fF load plus the pin's own capacitance, within 1 ps or
1%. Release 1.0 gave 2,380 tables per functional view and 2,332 per shift
view with the largest difference 0.73 ps, and ECO 1 the same figures.

The following must be known to time the block from these views:

* The clock-to-output and clock latency arcs carry no derate, and the
  setup, hold and pulse width values do. The top must keep its 5% cell
  derate on the frp instance, or its clock-to-output reads about 20 ps
  early.
* The pulse widths of the clock pins are those of the model, which leaves
  out the reconvergence credit of the block's own tree. They ask for a
  pulse wider than the block needs, by 24 and 21 ps (high and low) on
  core_clk, about 8 ps on each rx clock and 31 and 29 ps on scan_clk at
  SS.
* The views hold setup and hold arcs of core_rst_n and rx_rst_n, which the
  block's constraints exempt as asynchronous resets. The top must carry
  the same exceptions.
* scan_en is held by case analysis in both modes and has no arc.

In release 1.1 each trigger line is high for at least two core cycles
(1777.8 ps), exactly one period of the cross-trigger matrix at half rate.
The matrix sees every pulse only when its synchronizer resolves one of the
two samples that fall on the pulse, so the route from the trigger pins
to the matrix must keep the pulse width, and raises of one line must be
four or more core cycles apart to be seen as two pulses.

The macro's Liberty view is typical only. Its timing carries a 10% derate,
and every figure of the block's Liberty that rests on a macro path is an
estimate, as is the macros' power. The lane interface arcs do not pass
through a macro. The kit has no LVS deck, so the layout was traced for
connectivity only, and 24 of the die's 187 DRC windows, 22 of them over
the macros, were not drawn by the sign-off deck.

RTL Freeze
==========

From commit 721c887 on, the RTL, the outline and the pin placement of
``frp`` are frozen. The die is 108.486 by 160.380 um (17,399 um²) and the
core 104.166 by 156.060 um (16,256 um²); the pins stand where the floorplan's
pin script places them, lanes on the west edge in lane order with each
lane's clock centred. A later RTL change names in its commit the report,
review or failing test that calls for it.

===========================================================================
The 1.25 GHz Grade
===========================================================================

The grade is a drop-in replacement for release 1.1 on a core_clk of 0.8
ns: the same outline, pins, pin order, function and port delays in ps,
with a layout of its own. Its views belong to that clock alone. The
Liberty views in build/frp_1g25/views are written from constraints with a
core_clk period of 0.8 ns and the lane FIFO words bounded to 0.8 ns, and
those of release 1.0 and release 1.1 at 0.8889 ns, so a top must take the
set whose clock it runs. Each set's SDC files give the period that its
views were written with. The lane clocks and scan_clk are the same in all
three.

The grade's clock trees reach the registers as given in the following
table, from run 1g25-3, in ps from the clock pin on extracted parasitics.

=================== ======================= ======================= =============
Clock               SS mean (max)           FF mean (max)           Skew SS / FF
=================== ======================= ======================= =============
core_clk            305.8 (317.5)           182.1 (190.2)           21.9 / 16.6
rx_clk0 to rx_clk3  104.7 to 105.8 (107.5)  61.0 to 61.7 (63.3)     4.1 / 3.7
scan_clk (shift)    384.2 (398.4)           215.2 (225.1)           44.9 / 32.1
=================== ======================= ======================= =============

At 0.8 ns the grade drew 53.35 mW on the workload (31.18 mW of it the
macros' estimate), and its static drop, fed at the M9 pins as ideal
supplies, was 12.81 mV, above the block's limit of 12.6 mV.

A held trigger pulse lasts at least two core cycles, which is 1,600 ps in
the grade. The cross-trigger matrix must therefore take its half-rate
clock from the grade's core_clk, with a period of 1,600 ps or less. A
matrix that kept the 1,777.8 ps period of the 1.125 GHz slice would miss
about one pulse in ten without any metastability, which only a third held
cycle, an RTL change, would cure.

IDENT reads 64'h4652_5000_0006_0100 in release 1.0, release 1.1 and the
grade, so software cannot tell which build a chip holds. The chip's own
identification must record it.

===========================================================================
The Low-Power Revision
===========================================================================

The low-power revision is a drop-in replacement for release 1.1 at the
same core_clk of 0.8889 ns: the same outline, pins, pin order, LEF,
function and port delays, with a layout of its own in which synthesis has
put clock gates in front of 3,271 enable registers. It drew 47.88 mW on
the workload, against 51.21 mW for release 1.1 (31.14 mW of both are the
macros' estimate), and its static drop was 11.83 mV (1.88%) against the
block's 12.6 mV, fed at the M9 pins as ideal supplies. The saving rests on
the testbench's workload, in which the completion queue's gated registers
load in 0.3% of the cycles, the VC tracker's in 1.7%, the trace packer's
in 8.4% and the reader's in 41.2%. A slice that idles more saves more, and
one whose messages keep the reader busy saves less.

The revision's clock trees reach the registers as given in the following
table, from run lp-5, in ps from the clock pin on extracted parasitics.

=================== ======================= ======================= =============
Clock               SS mean (max)           FF mean (max)           Skew SS / FF
=================== ======================= ======================= =============
core_clk            283.6 (297.2)           170.5 (180.0)           25.5 / 20.0
rx_clk0 to rx_clk3  104.7 to 107.8 (109.1)  61.0 to 62.8 (64.1)     4.4 / 4.0
scan_clk (shift)    361.1 (377.6)           204.0 (215.7)           51.8 / 39.1
=================== ======================= ======================= =============

The gates are the kit's integrated clock gates (ICGx2), each a latch on
its enable and an AND on the clock, behind core_clk alone. The lane clock
domains hold no gate. In shift, scan_en opens every gate through its test
enable, so all 20 chains shift through the gated registers as through the
others, and the chain listings give their order. In capture, scan_en is 0
and each gate follows its functional enable, so a gated register captures
only in a cycle in which its enable is high, as in functional operation,
so a pattern generator must model the gate for those registers. The
equivalence check proves the gated netlist equal to the RTL from reset,
so the reset and power-on sequence is release 1.1's. A gate latches its
enable while core_clk is low, so the enables are known only once core_clk
has run with the reset held, which the 8 held core cycles of the power-on
sequence cover; a top that holds core_clk stopped during reset must run it
for those cycles before the release.

IDENT reads 64'h4652_5000_0006_0100 in the revision too, so software
cannot tell it from releases 1.0 to 1.2.

===========================================================================
Base B0
===========================================================================

Base B0 (release 1.4) is a drop-in replacement for release 1.1 and the
low-power revision, with the same outline, pins, pin order, LEF, function
and port delays. Its base layers carry spare cells and a metal-programmable
identification, so that a later fix and the identification that names it
can be made in the metal masks alone.

IDENT reads 64'h4652_5000_0006_1400. Bits 15:8 (8'h14) name the base and
bits 7:0 (8'h00) the metal change made on it, and a metal change raises
bits 7:0. Each of the 16 bits is driven by its own tie cell,
u_config.u_ident.gen_bit[b].u_high for a 1 or .u_low for a 0, with the
opposite cell beside it, at most 1.2 µm away. The hand-off notes
(views/spare_islands.rpt) give both cells' places and the read pins of
each bit.

The spares stand in 52 islands over the core and one in each lane region,
912 cells with 912 tie cells, 161.5 µm² in all: 164 DFFHQNx1 flops without
scan, 212 AO22x1, 160 NOR2x1, 108 NAND2x1, 108 INVx2, 108 BUFx2 and 52
XOR2x2. Every spare's inputs sit on its own tie cell (TIELOx1), its
outputs are open, and all are dont_touch and locked. The hand-off notes
list each island's place, box and contents.

A metal-only change is made as follows:

1. Write the change as pin moves (``connect INSTANCE PIN NET``) on the
   base's final DEF, taking spares from the islands nearest the logic.
2. Run the metal-only stage (flow/metal_eco.tcl) on a copy of the base's
   routed DEF. It moves the pins, routes the touched nets again with every
   other wire held, and fails on any router or rule violation or on a
   wire change outside the touched nets.
3. Stream the GDS and compare it with the base's layer by layer
   (scripts/layer_diff.py). Layers below M1 and the cells' layers must be
   unchanged, and the masks that changed are those to be made.
4. Resynthesize the changed RTL, raise IDENT's metal part by moving its
   bits to their opposite tie cells, and sign the result off with a
   configuration whose frozen table starts from the base's final DEF and
   keeps base_layers, pins, pin_order and outline. Run the scan shift
   test when a spare flop joins a chain.

A spare flop takes its clock from the nearest leaf net of its domain. In
the trial change (run b0-trial), one spare flop clocked so from a
free-running core_clk leaf of 13 registers left core_clk skew at SS at
30 ps and added 0.1 ps of insertion, and the change redrew V1 to V5 and
M2 to M6.

===========================================================================
Metal Change B1
===========================================================================

B1 (release 1.5) is a drop-in replacement for base B0, with the same
outline, pins, pin order, LEF and port delays. It is made in the metal
and via masks alone, so the base layers of B0 are used unchanged. Its
netlist, parasitics and GDS are its own.

Two things change for the integrator. STATUS bit 1 reads 1 once the block
has dropped a message on a full VC ring, a trace record or a read response
since the core reset, so software can poll one bit in place of
OVERFLOW_DROPS, TRACE_DROPS and RESPONSE_DROPS. Only the core reset
clears it. Releases 1.0 to 1.4 read 0 in this bit. IDENT reads
64'h4652_5000_0006_1401, with 16'h1401 in bits 15:0, so software tells B1
from base B0 by bits 7:0. The drops that a STATUS read sees are given in
the frp Block Specification, section "Metal Change B1".

The flag's flop joins one core_clk scan chain, which becomes one flop
longer. Pattern generation must therefore use B1's chain listing, not
B0's.

The flag's flop joins chain 16 between gen_filter[3].u_filter.matched and
u_trace_packer.summary_record[5], so chain 16 has 862 stages and the
other core_clk chains keep 861 or 862. The listing is
build/frp_b1/cts/scan_chains.txt.

Only ten masks are made new for B1, as given in the following table; every
other mask of B0 is used as it is (run b1-1b, compared layer by layer with
B0's GDS).

================  ===========================================================
Masks             Layers
================  ===========================================================
New               M2, M3, M4, M5, M6, V1, V2, V3, V4, V5
B0's, unchanged   M1 and every layer below it, the cells' layers, V6, M7, V7,
                  M8, V8, M9 and the text layers
================  ===========================================================

B1 uses ten of B0's 912 spare cells and IDENT bit 0's tie pair, as given
in the following table. The other 902 spares stay tied and are listed with
their islands in the view folder's spare table (spare_islands.rpt).

======  ================  ==================================================
Island  Spare cell        Use
======  ================  ==================================================
25      spare_25_flop_1   the flag, clocked from clknet_leaf_91__15529_
25      spare_25_nand_1   flag or overflow event
24      spare_24_andor_3  trace drop or response drop
24      spare_24_nor_2    no event
24      spare_24_nor_1    next state with the synchronous core reset
24      spare_24_andor_0  scan multiplexer
24      spare_24_inv_1    scan_en complement
12      spare_12_andor_3  STATUS address miss
23      spare_23_nor_2    STATUS selected and flag set
20      spare_20_andor_0  flag into read data bit 1
======  ================  ==================================================

The change was made as follows, from B0's final DEF. The change list
(eco/b1_changes.txt) was written by scripts/b1_changes.py from B0's
netlist, DEF and chain listing, and names each spare's island. The
metal-only stage (flow/metal_eco.tcl) applied its 10 new nets and 40 pin
connections, held every other net's wiring as fixed shapes, and routed the
22 touched nets and the 10 new ones again, with 0 router violations and 0
design rule violations. The final stage wrote the DEF, netlist and GDS, and
the GDS was compared with B0's layer by layer. The sign-off command judged
the result with B0's base layers, pins, pin order, outline and the grid
layers frozen (signoff/frp_b1.toml), and its equivalence checks proved the
layout's netlist equal to the resynthesis of B0's sources with B1's RTL
patch. `make b1-gds` repeats the whole procedure.

===========================================================================
Compact Derivative C0
===========================================================================

C0 (release 1.6) has release 1.5's function, IDENT
64'h4652_5000_0006_1600 and every target of B1, in a smaller outline
with pins of its own. It is not a drop-in replacement for releases 1.0
to 1.5: the die, the pin places and the LEF differ, and a top that
placed the slice must place C0 anew. The die is 99.090 × 153.360 µm
(15,196 µm²) and the core 94.770 × 149.040 µm. The pins keep the slice's
edges and layers (section "Pins and Floorplan"), with the four lane
groups 25.92 µm apart about the middle of the west edge. The exact place
of every pin is in C0's LEF, which ``make c0-views`` writes with the other
hand-off views into build/frp_c0/views, and ``make c0-pin-table`` lists
every pin's layer and rectangle from the final layout. VDD and VSS are
the block's M9 straps, as in the slice.

C0 is a new base. Its spares stand in 48 islands over the core and one in
each lane region, 700 cells with 700 tie cells, 138.9 µm² in all: 152
SDFHx1 scan flops, 100 AO22x1, 148 NOR2x1, 100 NAND2x1, 52 INVx2, 100
BUFx2 and 48 XOR2x2. A metal-only change is made on C0's final DEF as on
base B0 (section "Base B0"), except that a spare flop joins a scan chain
by its own pins: its SE moves from its tie net to a scan_en net, its SI to
the QN net of the stage before it, and the stage after it takes its SI
from the spare's QN. IDENT's metal part is raised by moving its bits to
their opposite tie cells.

In the trial change (run c0-trial), one spare SDFHx1 1.8 µm from the die
centre was clocked from a free-running core_clk leaf and put into chain 9
by its SE and SI, and IDENT's bit 0 moved. Seven nets were routed again
with every other wire held, the masks that changed were V1 to V6 and M2
to M7, and the sign-off command passed with C0's base layers, pins,
outline and grid layers V7 to M9 frozen.

===========================================================================
Low-Power Revision D0
===========================================================================

D0 (release 1.7) replaces C0 in its place. Its die, pins, pin order and
LEF are C0's, byte for byte, so a top that placed C0 takes D0 without a
change to its floorplan, routing to the pins or constraints. IDENT reads
64'h4652_5000_0006_1700, and software tells D0 from C0 by the base part
of bits 15:8 (8'h17 against 8'h16). The function and every register
interface are C0's.

D0 draws less power on the workload (section "Low-Power Revision D0" of
the specification) because more registers stand behind clock gates: the VC
drop counts, the protocol error and link abort counters and the deskew
queue entries. The clock gates' test enables follow scan_en, so the scan
chains shift through them as in C0, with the same 20 chains and ports. The
lane clock trees hold no gate, so the lane timing at the pins is C0's.

D0 is a base as C0 is. Its spare islands, tie pairs and the rules for a
metal-only change are C0's, with IDENT's metal part raised from 8'h00.
The hand-off views come from ``make d0-views`` into build/frp_d0/views.

===========================================================================
1.25 GHz Grade of D0
===========================================================================

The 1.25 GHz grade of D0 (release 1.8) is D0 laid out anew for a core_clk
of 0.8 ns, and replaces D0 or C0 in its place. Its die, pins, pin order
and LEF are D0's, byte for byte, so a top that placed D0 or C0 takes the
grade without a change to its floorplan or its routing to the pins. The
function, the registers and their interface are D0's, except for the
value of IDENT. The targets at the shorter period are given in the frp
Block Specification, section "1.25 GHz Grade of D0".

What the top changes is given in the following table.

================================== ================== ==================
Item                               D0                 Grade
================================== ================== ==================
core_clk period                    0.8889 ns          0.8 ns
FIFO word and reset pin bounds     888.9 ps           800 ps
Scan port budgets, chains 4 to 19  355 ps             320 ps
Cross-trigger matrix clock period  1,777.8 ps or less 1,600 ps or less
IDENT bits 15:0                    16'h1700           16'h1800
================================== ================== ==================

The top's constraints take core_clk at 0.8 ns. Inside the block the lane
FIFO words and the reset pins are bounded to one period, 800 ps, and the
lane FIFO pointers to 350 ps, as the SDC files of the views give. In the
functional mode the scan ports of core chains 4 to 19 are timed with 40%
of the period on each side in whole ps, and those of lane chains 0 to 3
keep 400 ps against their lane clocks. A held trigger pulse lasts two
core cycles, 1,600 ps, so the matrix must take its half-rate clock from the grade's
core_clk, for the reason given for release 1.2 (section "The 1.25 GHz
Grade").

The following stay as in D0:

* the outline, pins, pin order and LEF, with VDD and VSS on the M9 straps,
* the port delays in ps (trigger out 480 ps, trace out 445 ps,
  trace_ready 400 ps and timestamp 355 ps), which the trace fabric keeps,
* the lane interface, with its 1.0 ns clocks and the window of 250 ps on
  each side of the lane clock edge,
* the resets and the power-on sequence, in which core_clk must run while
  the resets are held, so that the clock gates latch their enables,
* the 20 scan chains, scan_clk at 10 ns and the tester's 4 ns in shift,
* the spare islands and IDENT's tie pairs in number and contents, with
  IDENT's metal part raised from 8'h00 by a metal-only change as on C0.

The grade is placed anew, so its spare islands and tie pairs stand at
places of its own. Its hand-off notes (views/spare_islands.rpt, from
``make d0-1g25-handoff-notes``) give them, and a metal change on the grade
must take its spares from that table, not from D0's.

The grade's clock trees reach the registers as given in the following
table, in ps from the clock pin on extracted parasitics. The chip tree
balances to these figures, which the grade's Liberty views carry as the
clock pins' insertion delays, in place of D0's.

=================== ================================ ================================ ================================
Clock               SS mean (max)                    FF mean (max)                    Skew SS / FF
=================== ================================ ================================ ================================
core_clk            272.7 (295.2)                    157.0 (176.6)                    51.8 / 34.0
rx_clk0 to rx_clk3  103.3 to 105.4 (106.6)           61.0 to 62.5 (64.0)              3.7 / 3.9
scan_clk (shift)    348.0 (374.6)                    189.6 (211.3)                    74.9 / 48.5
=================== ================================ ================================ ================================

At 0.8 ns the grade drew 46.68 mW on the workload
(31.18 mW of it the macros' estimate) against the limit of
51.2 mW, and its static drop was 11.0 mV
(1.75%) against the block's 12.6 mV, fed at the M9 pins as
ideal supplies.

``make d0-1g25-views`` writes the hand-off views into
build/frp_d0_1g25/views, with the files of section "Hand-off Views". The
Liberty views are written per mode (func and shift) and corner (SS, TT and
FF) from constraints with core_clk at 0.8 ns and the lane FIFO words
bounded to 0.8 ns, and D0's at 0.8889 ns, so a top must take the set whose
clock it runs. ``make d0-1g25-check-views`` checks them against the routed
block, and ``make d0-1g25-lef-check`` requires the grade's LEF to equal
D0's byte for byte.

IDENT reads 64'h4652_5000_0006_1800, and software tells the grade from D0
by the base part of bits 15:8 (8'h18 against 8'h17).

===========================================================================
1.4 GHz Grade of D0
===========================================================================

The 1.4 GHz grade of D0 (release 1.10) is D0 laid out anew for a core_clk
of 0.714 ns, and replaces D0, C0 or the 1.25 GHz grade in its place.
Release 1.10 replaces release 1.9 of the same grade, whose macros were
clocked too far ahead of its registers. The LEF and pins are the same,
and the layout inside the block and the clock figures below differ. Its
die, pins, pin order and LEF are D0's, byte for byte, so a top that placed
any of them takes the grade without a change to its floorplan or its
routing to the pins. The function, the registers and their interface are
D0's, except for the value of IDENT. The targets at the shorter period are
given in the frp Block Specification, section "1.4 GHz Grade of D0".

The integrator changes the clock alone. What follows from it is given in
the following table.

================================== ================== ================== ==================
Item                               D0                 1.25 GHz grade     1.4 GHz grade
================================== ================== ================== ==================
core_clk period                    0.8889 ns          0.8 ns             0.714 ns
FIFO word and reset pin bounds     888.9 ps           800 ps             714 ps
Scan port budgets, chains 4 to 19  355 ps             320 ps             285 ps
Held trigger pulse, two cycles     1,777.8 ps         1,600 ps           1,428 ps
Cross-trigger matrix clock period  1,777.8 ps or less 1,600 ps or less   1,428 ps or less
IDENT bits 15:0                    16'h1700           16'h1800           16'h1900
================================== ================== ================== ==================

The top's constraints take core_clk at 0.714 ns. Inside the block the lane
FIFO words and the reset pins are bounded to one period, 714 ps, and the
lane FIFO pointers to 350 ps, as the SDC files of the views give. In the
functional mode the scan ports of core chains 4 to 19 are timed with 40% of the period on each side in whole ps,
and those of lane chains 0 to 3 keep 400 ps against their lane clocks. A
held trigger pulse lasts two core cycles, 1,428 ps, so the cross-trigger
matrix must sample it with a clock of 1,428 ps or less, taken from the
grade's core_clk as for release 1.2 (design review G1).

The following stay as in D0:

* the outline, pins, pin order and LEF, with VDD and VSS on the M9 straps,
* the port delays in ps (trigger out 480 ps, trace out 445 ps,
  trace_ready 400 ps and timestamp 355 ps), which the trace fabric keeps,
* the lane interface, with its 1.0 ns clocks and the window of 250 ps on
  each side of the lane clock edge,
* the resets and the power-on sequence, in which core_clk must run while
  the resets are held, so that the clock gates latch their enables,
* the 20 scan chains, scan_clk at 10 ns and the tester's 4 ns in shift,
* the spare islands and IDENT's tie pairs in number and contents.

The grade is placed anew, so its spare islands and tie pairs stand at
places of its own. Its hand-off notes (views/spare_islands.rpt, from
``make d0-1g4-handoff-notes``) give them, and a metal change on the grade
must take its spares from that table.

The grade's clock trees reach the registers as given in the following
table, in ps from the clock pin on the sign-off extraction. The chip tree
balances to these figures, which the grade's Liberty views carry as the
clock pins' insertion delays. The eight macros are clocked 35 to 45 ps
ahead of the register mean at SS (19 to 29 ps at FF), which the block's
own timing holds and the top need not. The skew column counts every
sink, the macros' clock pins among them.

=================== ================================ ================================ ================================
Clock               SS mean (max)                    FF mean (max)                    Skew SS / FF
=================== ================================ ================================ ================================
core_clk            291.1 (311.7)                    172.7 (184.9)                    65.7 / 40.8
rx_clk0 to rx_clk3  102.5 to 106.4 (107.3)           59.5 to 63.0 (64.2)              4.5 / 3.9
scan_clk (shift)    372.4 (395.9)                    207.0 (221.2)                    65.7 / 40.8
=================== ================================ ================================ ================================

At 0.714 ns the grade drew 47.51 mW on the workload (31.22 mW of it the
macros' estimate) against the limit of 51.2 mW, and its static drop was
11.0 mV (1.75%) against the block's 12.6 mV, fed at the M9 pins as ideal
supplies.

``make d0-1g4-views`` writes the hand-off views into build/frp_d0_1g4/views,
with the files of section "Hand-off Views". The Liberty views are written
per mode (func and shift) and corner (SS, TT and FF), one corner a
session, from constraints with core_clk at 0.714 ns and the lane FIFO
words bounded to 0.714 ns, so a top must take the set whose clock it runs.
``make d0-1g4-check-views`` checks them against the routed block, and
``make d0-1g4-lef-check`` requires the grade's LEF to equal D0's byte for
byte.

IDENT reads 64'h4652_5000_0006_1900, and software tells the grade from D0
and the 1.25 GHz grade by the base part of bits 15:8 (8'h19 against 8'h17
and 8'h18).

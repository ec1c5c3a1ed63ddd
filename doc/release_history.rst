..
   ===========================================================================
   release_history.rst
   Releases of the flit reassembly probe and their figures
   ===========================================================================

=================================
 frp Release History
=================================

.. sectnum::
   :suffix: .

The frp block is one debug slice of a server processor's coherent mesh, a
flat ASAP7 block with a column of eight register-file macros and four
source-synchronous lane receivers on its west edge. It has been released
in ten builds. Releases 1.0 to 1.5 share the slice's outline of 108.486 x
160.380 um and its pins, and releases 1.6 to 1.10 share C0's smaller
outline of 99.090 x 153.360 um with pins of their own. Release 1.10 is the
1.4 GHz grade of D0 laid out again in release 1.9's build, so that its
core_clk skew counted over every sink, the macros' clock pins among them,
meets 80 ps, and it replaces release 1.9. Every other release stays
buildable from the committed files with the final DEF and GDS that its
record gives, and the release rebuild of run release-1.10 reproduced all
ten builds. Releases 1.8 to 1.10, the 1.25 GHz and 1.4 GHz grades of D0,
are described in the README and their run records, and their figures
stand there beside D0's.

===========================================================================
Releases
===========================================================================

The releases are given in the following table. The commit is the one
whose clone passed the release bars, and the make target builds the
release into its own folder under build/.

======= ============== ============= ======= ========= ======== ==============
Release Build          Configuration Commit  core_clk  IDENT    Make target
======= ============== ============= ======= ========= ======== ==============
1.0     slice          frp           fd8672f 0.8889 ns 16'h0100 make gds
1.1     ECO 1          frp-eco1      c50e08f 0.8889 ns 16'h0100 make eco1-gds
1.2     1.25 GHz grade frp-1g25      0746466 0.8 ns    16'h0100 make grade-gds
1.3     low power      frp-lp        8bf133d 0.8889 ns 16'h0100 make lp-gds
1.4     base B0        frp-b0        8489f75 0.8889 ns 16'h1400 make b0-gds
1.5     B1             frp-b1        bd0c22c 0.8889 ns 16'h1401 make b1-gds
1.6     C0             frp-c0        322f534 0.8889 ns 16'h1600 make c0-gds
1.7     D0             frp-d0        7871269 0.8889 ns 16'h1700 make d0-gds
1.8     D0 at 1.25 GHz frp-d0-1g25   4b4d09f 0.8 ns    16'h1800 make d0-1g25-gds
1.9     D0 at 1.4 GHz  frp-d0-1g4    9bea447 0.714 ns  16'h1900 make d0-1g4-gds
1.10    D0 at 1.4 GHz  frp-d0-1g4    41c2908 0.714 ns  16'h1900 make d0-1g4-gds
======= ============== ============= ======= ========= ======== ==============

Release 1.7's layout was built by commit 2eb1616, and commit 7871269
records its figures. Release 1.9's layout is that of run d0h-7, whose
settings commit 8b05421 holds, and commit b0262d4 records its figures.
Release 1.10's layout is that of run d0h-8's layout d, whose settings
commit 92f9610 holds, and commit 41c2908 records its figures. Its
function, RTL, IDENT, pins and LEF are release 1.9's. Release 1.9 is built
from commit 9bea447 and no longer from the later files.

===========================================================================
Release 1.0
===========================================================================

Release 1.0 is the slice at a 1.125 GHz core clock (core_clk 0.8889 ns) in
the outline frozen at RTL freeze, with its pins as ``flow/pins.tcl``
places them. It is built in ``build/frp`` by ``make gds``, and its final
DEF is byte-identical to that of run signoff-2. Built from a fresh clone,
it ended in SIGNOFF PASS under the release bars, with every check of the
sign-off command passed in the modes func and shift at every corner, and
the project's 18 own checks and selftests passed on the same build, the
hand-off views and their check among them (run release-1.0). Its trigger
pulses last one core cycle.

===========================================================================
Release 1.1
===========================================================================

Release 1.1 holds each trigger line for at least two core cycles, so that
the cross-trigger matrix, which samples the lines at half the core rate in
its low-power state, takes a sample within every pulse. trigger[i] is high
in cycle c when release 1.0 raises it in c or c-1, and the rising edge
keeps its cycle (specification, section "Held Pulses (Release 1.1)"). It
is made as ECO 1 on the routed release 1.0 database, with a scan hold
register, a NOR2 and an OR2 on each line, placed with every release cell
locked and routed incrementally (run eco-1). The RTL and testbench changes
are patches in ``eco/`` that make applies to a copy under build/, so rtl/
and tb/ stay those of release 1.0, and ``make gds`` still rebuilds release
1.0 with a final DEF byte-identical to that of run signoff-2. ECO 1 is
built in ``build/frp_eco1`` by ``make eco1-gds``, and it ended in SIGNOFF
PASS under the release bars for its configuration frp-eco1 (run
release-1.1).

===========================================================================
Release 1.2
===========================================================================

Release 1.2 is the 1.25 GHz grade (core_clk 0.8 ns), a drop-in replacement
for release 1.1. It has release 1.1's function, with held trigger pulses,
its outline, pins and pin order, its lane clocks of 1.0 GHz and its port
delays in ps. It is a new layout of release 1.1's patched sources,
synthesized, placed, clocked and routed for 0.8 ns in a build of its own
(``build/frp_1g25``, ``make grade-gds``). Its settings that differ from
release 1.0's stand in ``flow/frp_1g25.mk``: the core_clk period, which
the constraints take from one setting (FRP_CORE_PERIOD), and the table of
release 1.1's pin shapes that its floorplan places. Its static drop on
the workload, 12.81 mV, is above the specification's limit of 12.6 mV.
Releases 1.0 and 1.1 stay buildable with the same final DEFs (``make
gds``, ``make eco1-gds``).

===========================================================================
Release 1.3
===========================================================================

Release 1.3 is the low-power revision, a drop-in replacement for release
1.1 at the same core_clk of 0.8889 ns. It has release 1.1's function, with
held trigger pulses, its outline, pins, pin order and LEF, and every
target of the specification, and draws 47.88 mW on the workload against
release 1.1's 51.21 mW, 3.33 mW or 16.6% less outside the macros. It is a
new layout of release 1.1's patched sources in a build of its own
(``build/frp_lp``, ``make lp-gds``), in which synthesis puts clock gates
(ICGx2) in front of 3,271 enable registers in 341 groups of two or more.
Its settings that differ from release 1.0's stand in ``flow/frp_lp.mk``,
each with the run that measured it: the gate cell and the minimum group
width, the clock tree's slew aim of 70 ps, which keeps the insertion under
350 ps with the gates in the tree, scan chains linked in clock tree order,
which take the shift-only hold buffers from 358 to 42, and release 1.1's
pin table. Every gate's test enable is tied to scan_en, so all 20 chains
shift through the gated registers. Releases 1.0, 1.1 and 1.2 stay
buildable with the same final DEFs and GDS (``make gds``, ``make
eco1-gds``, ``make grade-gds``).

===========================================================================
Release 1.4
===========================================================================

Release 1.4 is base B0, a drop-in replacement for release 1.1 and the
low-power revision at the same core_clk of 0.8889 ns, with spare cells and
a metal-programmable identification in its base layers, so that a later
fix and the IDENT value that names it can be made in the metal masks
alone. It has the revision's function and settings, and is a new layout of
release 1.1's patched sources with the base's own patch, in a build of its
own (``build/frp_b0``, ``make b0-gds``, settings in ``flow/frp_b0.mk``).
IDENT reads 64'h4652_5000_0006_1400: bits 15:8 name the base (8'h14) and
bits 7:0 the metal change (8'h00), each bit driven by a tie cell of its
own with the opposite tie cell beside it. 912 spare cells, each with its
own tie cell, stand in 52 islands at k-means centres of the registers and
one island inside each lane region, 161.5 um2 or 1.0% of the core. A trial
metal-only change on a copy of the routed base (run b0-trial, not a
release) moved IDENT's bit 0 and clocked one spare flop from a core_clk
leaf, and passed the sign-off command with the base layers frozen.
Releases 1.0 to 1.3 stay buildable with the same final DEFs and GDS.

===========================================================================
Release 1.5
===========================================================================

Release 1.5 is B1, the first metal-only change on base B0 and a drop-in
replacement for it. STATUS bit 1 (``lost``) is set when a message is
dropped on a VC overflow or a trace record or read response is dropped on
a full output queue, at the edge at which the matching drop counter
counts, and holds until the next core reset. It is read with STATUS in the
packet's cycle D+1 (specification, section "Metal Change B1"). IDENT reads
64'h4652_5000_0006_1401. B1 is made of ten of B0's spare cells (a flop,
four AO22, three NOR2, a NAND2 and an inverter, in islands 12, 20, 23, 24
and 25) and IDENT bit 0's tie pair, joined by ten new nets in the metal
layers alone: no cell is added, removed, moved or resized, and the masks
that change are V1 to V5 and M2 to M6. The flag flop joins scan chain 16
through an AO22 multiplexer. The build starts from B0's final DEF
(``build/frp_b1``, ``make b1-gds``), with the change list in
``eco/b1_changes.txt`` from its generator ``scripts/b1_changes.py``, and
the RTL and testbench changes in ``eco/b1_rtl.patch`` and
``eco/b1_tb.patch``. Outline, pins, LEF, port delays, every target and the
power goal are B0's. Releases 1.0 to 1.4 stay buildable with the same
final DEFs and GDS.

===========================================================================
Release 1.6
===========================================================================

Release 1.6 is C0, a compact derivative for die cost: release 1.5's
function, with ECO 1's held triggers and B1's loss flag built by synthesis
from the RTL, laid out anew as a base in an outline of 99.090 x 153.360 um
(15,196 um2), 12.7% less than the slice's 17,399 um2. The slice is placed
four times in each chip, so the saving counts four times. C0 is not a
drop-in replacement for releases 1.0 to 1.5: its pins keep the slice's
edges and order but have places of their own (``flow/c0_pins.txt``), and a
top takes its own LEF. IDENT reads 64'h4652_5000_0006_1600 (base 8'h16,
metal 8'h00). Its spare flops are SDFHx1 scan flops, which join a chain by
their own SI and SE, in 48 core islands and four lane islands of 700
spares, 1% of the core. Synthesized cells, macros and spares fill 64.4% of
the core at the floorplan, against 56.1% in the slice, and 78.5% after
routing. The area and routing plan (design review, section "Compact
Derivative C0") was written from base B0's layout and reviewed before the
first layout, which then met every target (run c0-1). A trial metal-only
change on a copy of C0 (run c0-trial, not a release) put one spare SDFHx1
on chain 9 by its SI and SE alone, and passed the sign-off command with
C0's base layers frozen. C0 is built in ``build/frp_c0`` (``make c0-gds``,
every stage also as ``make c0-STAGE``), from B1's patched sources and
``eco/c0_rtl.patch``, with its settings in ``flow/frp_c0.mk``. Releases
1.0 to 1.5 stay buildable with the same final DEFs and GDS.

===========================================================================
Release 1.7
===========================================================================

Release 1.7 is D0, a low-power revision of C0: C0's function, outline,
pins and spare islands, laid out anew to draw 45.50 mW on the workload
against C0's 47.96 mW and the goal of 46.2 mW (run d0-1). D0 drops into
C0's place: its LEF equals C0's byte for byte, and its pins, pin order and
outline are frozen to C0's in its sign-off configuration. IDENT reads
64'h4652_5000_0006_1700 (base 8'h17, metal 8'h00). The saving comes from
three places. The clock tree builder's skew bound of 15 ps, which in C0's
fuller core doubled the tree buffers (finding A7), is 40 ps, half the
limit, so D0's final layout holds 843 tree buffers against C0's 1,843, the
same counts that the tree builder reports (run d0-a7). The VC drop counts
and the protocol error and link abort counters load only when a count is
pending, so synthesis puts them behind clock gates. Each deskew queue
entry loads through an RTL clock gate of its own, since synthesis infers
none where the lane crossing's bound ends. D0's RTL is proved equal to
C0's (``make d0-rtl-equivalence``), and the plan was reviewed before the
layout (design review, section "Low-Power Revision D0"). D0 is built in
``build/frp_d0`` (``make d0-gds``, every stage also as ``make d0-STAGE``),
from C0's patched sources and ``eco/d0_rtl.patch``, with its settings in
``flow/frp_d0.mk``. Releases 1.0 to 1.6 stay buildable with the same final
DEFs and GDS.

===========================================================================
Targets and Results
===========================================================================

The following table holds the specification's targets against release
1.7, configuration frp-d0, run d0-1 and run release-1.7 (layout of commit
2eb1616, figures 7871269), release 1.6, configuration frp-c0, run
release-1.6 from commit 322f534 (figures 9b21197, own checks at b4742a3),
release 1.5, configuration frp-b1, run release-1.5 from commit bd0c22c
(figures 82413c1), and release 1.4, configuration frp-b0, run release-1.4
from commit 8489f75, with releases 1.3 (frp-lp, commit 8bf133d), 1.2
(frp-1g25, commit 0746466), 1.1 (frp-eco1, commit c50e08f) and 1.0 (frp,
commit fd8672f) beside it. Every figure comes from the sign-off command's
report, or from the project's own checks where the row says so. The clock
rows are taken on the sign-off command's extraction of each build (release
1.4's run for releases 1.0 to 1.4, ``runs/clock-extraction.txt``, release
1.6's for C0 and run d0-1's for D0). The tree buffers are those of the
five clock trees in each final layout (``make leaf-histogram
STAGE=final``), counted on the layouts of run release-1.7's rebuild, whose
final DEFs equal those of the releases. Where a limit follows the period,
the grade's comes second. A cell that reads "the same" repeats the cell to
its left.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 10 10 10 10 10 10 10

   * - Target
     - Limit
     - Release 1.7 (D0)
     - Release 1.6 (C0)
     - Release 1.5 (B1)
     - Release 1.4 (base B0)
     - Release 1.3 (low power)
     - Release 1.2 (1.25 GHz)
     - Release 1.1
     - Release 1.0
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS under the release bars (30 checks, frozen 3 of 3, goals
       6 of 6, record 26 of 26)
     - SIGNOFF PASS under the release bars (29 checks, goals 6 of 6, record
       26 of 26; nothing frozen)
     - SIGNOFF PASS under the release bars (30 checks, frozen 8 of 8, goals
       6 of 6, record 26 of 26)
     - SIGNOFF PASS under the release bars (30 checks, frozen 3 of 3, goals
       6 of 6, record 26 of 26)
     - SIGNOFF PASS under the release bars (30 checks, frozen 3 of 3, goals
       6 of 6, record 26 of 26)
     - SIGNOFF PASS under the release bars
     - SIGNOFF PASS under the release bars
     - SIGNOFF PASS
   * - core_clk period
     - 0.8889 ns (0.8 ns)
     - 0.8889 ns
     - 0.8889 ns
     - 0.8889 ns
     - 0.8889 ns
     - 0.8889 ns
     - 0.8 ns
     - 0.8889 ns
     - 0.8889 ns
   * - Pins, pin order, outline against release 1.1
     - unchanged; C0 its own; D0 C0's
     - C0's: 0, 0, 0 changes against C0's final DEF (frozen check); LEF
       equal to C0's byte for byte; pins equal to ``flow/c0_pins.txt``
     - C0's own outline and pins, held to ``flow/c0_pins.txt`` (own pin
       check); a LEF of its own
     - 0, 0, 0 changes against B0 (frozen check, with B0's base layers and
       V7 to M9); LEF equal byte for byte
     - 0, 0, 0 changes (frozen check); LEF equal byte for byte
     - 0, 0, 0 changes (frozen check); LEF equal byte for byte
     - 0, 0, 0 changes
     - --
     - --
   * - Power on the workload
     - 48.2 mW (releases 1.3 to 1.6), 46.2 mW (D0); reported
     - 45.50 mW (macros 31.14 mW, estimate); spare cells 0.000 mW; goal
       46.2 mW
     - 47.96 mW (macros 31.14 mW, estimate); spare cells 0.000 mW
     - 47.57 mW (macros 31.14 mW, estimate); spare cells 0.002 mW
     - 47.57 mW (macros 31.14 mW, estimate); spares 0.45 uW
     - 47.88 mW (macros 31.14 mW, estimate)
     - 53.35 mW
     - 51.21 mW
     - 51.19 mW
   * - Power outside the macros
     - 15% below release 1.1's; D0 25%
     - 14.36 mW, 28.5% below 20.07 mW
     - 16.82 mW, 16.2% below 20.07 mW
     - 16.43 mW, 18.1% below 20.07 mW
     - 16.43 mW, 18.1% below 20.07 mW
     - 16.74 mW, 16.6% below 20.07 mW
     - 22.17 mW
     - 20.07 mW
     - --
   * - Throughput, lanes at the core period
     - 1000 flits per 1000 core cycles
     - 1000
     - 1000
     - 1000
     - 1000
     - 1000
     - 1000
     - 1000
     - 1000
   * - No loss at the full link rate
     - 1000 flits per 1000 link cycles
     - 1000
     - 1000
     - 1000
     - 1000
     - 1000
     - 1000
     - 1000
     - 1000
   * - Trigger after the last flit leaves the lane FIFOs
     - 16 core cycles
     - 13.99; 103.21 behind a full reader backlog
     - 13.99; 103.21 behind a full reader backlog
     - 13.99; 103.21 behind a full reader backlog
     - 13.99; 103.21 behind a full reader backlog
     - 13.99; 103.21 behind a full reader backlog
     - 14 at most; 103.22
     - 13.99; 103.21
     - 13.99; 103.21
   * - Shortest trigger pulse at the pins
     - 2 core cycles
     - 2 (1,777.8 ps)
     - 2 (1,777.8 ps)
     - 2 (1,777.8 ps)
     - 2 (1,777.8 ps)
     - 2 (1,777.8 ps)
     - 2 (1,600 ps)
     - 2 (1,777.8 ps)
     - 1
   * - Die area
     - 17,400 um2; C0 and D0 15,200 um2
     - 15,196 um2, C0's outline
     - 15,196 um2 (99.090 x 153.360 um), 87.3% of the slice's
     - 17,399 um2
     - 17,399 um2
     - 17,399 um2 (108.486 x 160.380 um)
     - 17,399 um2
     - 17,399 um2
     - 17,399 um2
   * - Setup slack, func, SS / TT / FF
     - 0 ps
     - +91.0 / +195.6 / +202.5 ps, TNS 0
     - +77.8 / +196.6 / +203.4 ps, TNS 0
     - +76.6 / +195.1 / +201.9 ps, TNS 0
     - +77.0 / +195.1 / +201.9 ps, TNS 0
     - +76.3 / +195.8 / +202.9 ps, TNS 0
     - +51.6 / +152.9 / +200.7 ps
     - +101.3 / +196.9 / +203.4 ps
     - +101.8 / +196.9 / +203.4 ps
   * - Hold slack, func, SS / TT / FF
     - 0 ps
     - +18.7 / +16.6 / +8.5 ps
     - +26.7 / +14.1 / +7.9 ps
     - +28.2 / +15.8 / +8.7 ps
     - +28.2 / +15.8 / +8.7 ps
     - +27.0 / +16.2 / +8.6 ps
     - +26.1 / +17.0 / +9.7 ps
     - +22.1 / +14.9 / +9.7 ps
     - +22.1 / +14.9 / +9.4 ps
   * - Setup and hold slack, shift
     - 0 ps
     - setup +5619 ps at SS, hold +5.1 ps at SS
     - setup +5582 ps at SS, hold +7.9 ps at FF
     - setup +5577 ps at SS, hold +8.7 ps at FF
     - setup +5578 ps at SS, hold +8.7 ps at FF
     - setup +5623 ps at SS, hold +8.6 ps at FF
     - +5638 ps, +9.7 ps
     - +5599 ps, +9.7 ps
     - +5598 ps, +9.4 ps
   * - core_clk skew and insertion at SS, on the sign-off extraction
     - 80 ps, 350 ps
     - 40.5 ps, 325.3 ps (FF 26.2, 193.6); own clock report
     - 33.4 ps, 306.4 ps (FF 24.8, 180.6); own clock report
     - 30.0 ps, 326.0 ps (FF 23.6, 194.3); own clock report
     - 30.0 ps, 326.0 ps (FF 23.6, 194.3)
     - 24.0 ps, 295.7 ps (FF 20.8, 180.0), gates in the tree
     - 22.2 ps, 320.1 ps (FF 17.4, 192.9)
     - 28.8 ps, 308.0 ps (FF 20.7, 177.9)
     - the same
   * - rx clock insertion, spread at one lane, SS, on the sign-off
       extraction
     - 120 ps, 25 ps
     - 105.4 ps, 3.9 ps at most; own clock report
     - 107.2 ps, 4.0 ps at most; own clock report
     - 106.5 ps, 4.4 ps at most; own clock report
     - 106.5 ps, 4.4 ps at most
     - 107.7 ps, 3.9 ps at most
     - 106.6 ps, 3.8 ps
     - 107.5 ps, 4.0 ps
     - the same
   * - Lane data-to-clock offset at SS and FF
     - ±60 ps
     - SS -23.4 to +27.9 ps, FF -16.1 to +6.9 ps; own lane offset
     - SS -24.6 to +26.8 ps, FF -16.1 to +6.4 ps; own lane offset
     - SS -23.4 to +29.0 ps, FF -15.4 to +8.0 ps; own lane offset
     - SS -23.4 to +29.0 ps, FF -15.4 to +8.0 ps; own lane offset
     - SS -26.5 to +27.9 ps, FF -17.5 to +6.9 ps; own lane offset
     - SS -24.5 to +27.2, FF -15.9 to +6.8 ps
     - SS -25.3 to +26.1, FF -16.0 to +6.1 ps
     - the same
   * - Port registers from the mean arrival, core_clk / rx / scan_clk
     - 40 (44.4), 50, 500 ps
     - 16.6 / 1.3 / 26.1 ps at SS
     - 12.4 / 1.5 / 50.3 ps at SS
     - 6.6 / 1.2 / 30.7 ps at SS
     - 6.6 / 1.2 / 30.6 ps at SS
     - 8.5 / 1.5 / 30.3 ps at SS
     - 9.3 / 1.6 / 27.2 ps
     - 6.4 / 1.5 / 24.3 ps
     - 6.4 / 1.5 / 24.3 ps
   * - SLVT share of cells
     - 28%
     - 1.85% (943 of 50,876 cells); own cell report
     - 1.40% (743 of 53,209 cells); own cell report
     - 1.26% (662 of 52,346 cells); own cell report
     - 1.26% (662 of 52,346 cells); own cell report
     - 1.64% (836 of 50,866 cells); own cell report
     - 1.90%
     - 1.73%
     - 1.73%
   * - Utilization at the floorplan (netlist, macros and spares)
     - 55% to 57% of the frozen core; C0 about 64.5%
     - 64.24% of C0's core with the spares (63.26% netlist and macros,
       0.98% spares; own window 63% to 66%); 77.2% after routing
     - 64.44% of C0's core with the spares (63.45% netlist and macros,
       0.98% spares; own window 63% to 66%); 78.5% after routing
     - 56.13% with the spares (55.13% netlist and macros, 0.99% spares);
       67.7% after routing
     - 56.12% with the spares (55.13% netlist and macros, 0.99% spares);
       67.7% after routing
     - 55.13%; 66.5% of the core after routing
     - 56.14%; 68.6%
     - 56.04%; 67.3%
     - the same
   * - Static IR drop per rail
     - 12.6 mV, 2% of 0.63 V
     - 10.93 mV (1.73%)
     - 10.96 mV (1.74%)
     - 11.83 mV (1.88%)
     - 11.83 mV (1.88%)
     - 11.83 mV (1.88%)
     - 12.81 mV (2.03%), above the limit
     - 12.22 mV (1.94%)
     - the same
   * - Registers, and behind clock gates
     - 15,016 as release 1.1
     - 15,017 as C0, 152 spare flops apart; 3,815 behind 408 inferred
       gates, 8,316 behind the RTL's 164, 2,886 free-running
       (``runs/d0-register-groups.txt``)
     - 15,017: release 1.1's and the loss flag, 152 spare flops apart;
       3,239 behind 338 inferred gates (runs/c0-register-groups.txt)
     - 15,017: B0's 15,016 and the flag, a spare flop; 163 spare flops left
     - 15,016 as release 1.3, and 164 spare flops apart; 3,271 behind 341
       inferred gates
     - 15,016; 3,271 behind 341 inferred gates, 7,524 behind the RTL's 140,
       4,221 free-running, each listed by group in
       runs/lp-5-register-groups.txt
     - 15,016; 7,524 behind 140
     - the same
     - 15,008
   * - Hold buffers
     - reported
     - 659, 30 on shift paths only
     - 886, 40 on shift paths only
     - 613, 32 on shift paths only
     - 613, 32 on shift paths only
     - 678, 42 on shift paths only
     - 1,286, 740
     - 739, 220
     - 739, 220; own hold buffer report
   * - Clock tree buffers in the final layout, core_clk's in brackets
     - reported
     - 843 (800)
     - 1,843 (1,783)
     - 961 (902)
     - 961 (902)
     - 980 (923)
     - 1,640 (1,583)
     - 924 (866)
     - 924 (866)
   * - Signal layers
     - M1 to M7
     - none above M7
     - none above M7
     - none above M7
     - none above M7
     - none above M7
     - the same
     - the same
     - the same
   * - Router violations, DRC, LVS
     - 0
     - 0; 0 judged markers in 143 of 160 windows over 15 draws, every
       window less than half over the macros among them; pass
     - 0; 0 judged markers in 141 of 160 windows over 25 draws, every
       window outside the macro column among them; pass
     - 0; 0 judged markers in 161 of 187 windows over 17 draws, all 15
       windows that the change touches among them; pass
     - 0; 0 judged markers in 139 of 187 windows over 9 draws; pass
     - 0; 0 judged markers in 112 of 187 windows over 5 draws; pass
     - 0; 0 judged markers in 127 of 187 windows over 7 draws; pass
     - 0; 103 of 187 windows over 4 draws; pass
     - 0; 163 of 187 windows over 19 draws
   * - Coverage of lines and branches
     - 90%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - Mutants caught, all and control
     - 85%, 70%
     - 96.7%, 100%
     - 96.7%, 100%
     - 96.7%, 100%
     - 96.7%, 100%; bit 25 caught by the error counter bench
     - 96.7%, 100%
     - 96.7%, 100%
     - 96.7%, 100%
     - 96.7%, 100%
   * - Placed netlist equal to the RTL
     - proved
     - proved (make d0-equivalence, CI), and D0's netlist to C0's RTL (make
       d0-rtl-equivalence, CI)
     - proved (make c0-equivalence, CI), and by the sign-off equiv and rtl
       checks
     - proved by the sign-off equiv check against the resynthesis of B1's
       RTL, and the rtl check
     - proved with the synthesis hints (make b0-equivalence, CI)
     - proved with the synthesis hints (make lp-equivalence, CI)
     - proved
     - ECO netlist proved
     - proved
   * - Scan shift and capture, four-state reset
     - pass
     - pass through all 20 chains, gated queue entries among them; own
       checks
     - pass through all 20 chains, spare flops off the chains; own checks
     - pass through all 20 chains, the flag on chain 16 (862 stages) behind
       its AO22; STATUS bit 1 reads 0 after both resets; own checks
     - pass through all 20 chains, spares off the chains; own checks
     - pass through all 20 chains, gated registers among them; own checks
     - pass
     - pass
     - pass
   * - Hand-off views
     - GDS, LEF, Liberty, netlist, SPEF, SDC, offset report
     - build/frp_d0/views with the spare island table; every arc of the six
       Liberty views within 0.74 ps of flat timing; LEF equal to C0's
     - build/frp_c0/views with the spare island table; every arc within
       0.78 ps of flat timing
     - build/frp_b1/views with the spare usage table; every arc within 0.79
       ps of flat timing
     - build/frp_b0/views with the spare island table; every arc within
       0.79 ps of flat timing
     - build/frp_lp/views; every arc of the six Liberty views within 0.71
       ps of flat timing
     - build/frp_1g25/views
     - build/frp_eco1/views
     - build/frp/views

The tree builder's own report at the tree stage counts the buffers that it
inserts. The tree stage then moves each macro clock pin one buffer up and
removes the idle leaf buffers (12 in releases 1.0 and 1.1, 16 in release
1.2), and it removes the middle buffers of a lane tree (2 in release 1.2,
3 in release 1.3). For those builds the builder's report gave 936, 1,658
and 983 buffers. In the other releases the report and the final layout
give the same count. Routing and its repair add or remove no tree buffer
in any release.

From release 1.10 on, sign-off holds the lane FIFO pointers to 350 ps and
names the deskew queue entries as the only destination of the FIFO words.
The record runs at commit cb280c8 passed every release again on the same
layouts. Setup at SS changes only where a pointer crossing is now the
worst path, in C0 to +67.7 ps and in D0 to +84.3 ps (+173.8 ps at TT),
and every configuration now counts 16 exceptions and 1,692 excepted
endpoints. The own clock report counts the macros' clock pins among
core_clk's sinks from then on. On each release's sign-off extraction in
run release-1.10 the skew at SS over every sink is 42.4 ps in releases
1.0 and 1.1, 35.9 ps in release 1.2, 28.3 ps in release 1.3, 30.3 ps in
releases 1.4 and 1.5 (whose insertion becomes 326.4 ps, at a macro clock
pin), 33.4 ps in C0, 41.2 ps in D0 and 51.8 ps in D0's 1.25 GHz grade.

===========================================================================
Power
===========================================================================

The power outside the macros is given by unit in the following table, in
mW, split by ``scripts/power_breakdown.py`` from the sign-off command's
instance table: D0 from run d0-1 (``runs/d0-power.txt``), C0 from run
release-1.6 (``runs/c0-power.txt``), B1 from run release-1.5
(``runs/b1-power.txt``), base B0 from run release-1.4
(``runs/b0-power.txt``), the revision from run lp-5 and release 1.1 from
run lp-start. The changes are the revision's against release 1.1 and D0's
against C0. In their final layouts C0's clock network holds 1,843 tree
buffers against B0's 961 for the same 15,033 sinks (design review, finding
A7), and D0's holds 843. Each table holds the Liberty power of the cells;
the sign-off figure adds 2.5 mW for each macro.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 8 8 8 8 8 8

   * - Unit
     - Release 1.7 (D0)
     - Release 1.6 (C0)
     - Release 1.5 (B1)
     - Release 1.4 (B0)
     - Release 1.3
     - Release 1.1
     - Change, 1.3 against 1.1
     - Change, D0 against C0
   * - Lane receivers
     - 2.299
     - 2.307
     - 2.301
     - 2.301
     - 2.306
     - 2.296
     - +0.010
     - -0.008
   * - Align
     - 1.160
     - 1.977
     - 1.967
     - 1.967
     - 1.947
     - 1.939
     - +0.008
     - -0.817
   * - VC tracker
     - 1.000
     - 1.762
     - 1.766
     - 1.766
     - 1.819
     - 2.485
     - -0.666
     - -0.762
   * - Reader
     - 1.128
     - 1.076
     - 1.073
     - 1.073
     - 1.088
     - 1.659
     - -0.571
     - +0.052
   * - Decoder
     - 0.183
     - 0.192
     - 0.185
     - 0.185
     - 0.196
     - 0.191
     - +0.005
     - -0.009
   * - Filters
     - 1.391
     - 1.375
     - 1.396
     - 1.396
     - 1.386
     - 1.320
     - +0.066
     - +0.016
   * - Trace packer
     - 1.109
     - 1.116
     - 1.111
     - 1.111
     - 1.114
     - 1.781
     - -0.667
     - -0.007
   * - Completion queue
     - 0.723
     - 0.716
     - 0.713
     - 0.713
     - 0.716
     - 2.262
     - -1.546
     - +0.007
   * - Buffer banks
     - 0.731
     - 0.594
     - 0.675
     - 0.675
     - 0.670
     - 0.648
     - +0.022
     - +0.137
   * - Configuration and other logic
     - 0.566
     - 0.538
     - 0.572
     - 0.572
     - 0.563
     - 0.560
     - +0.003
     - +0.028
   * - Clock network, gates included
     - 3.806
     - 4.728
     - 4.368
     - 4.367
     - 4.659
     - 4.681
     - -0.022
     - -0.922
   * - Hold buffers
     - 0.264
     - 0.439
     - 0.302
     - 0.302
     - 0.279
     - 0.249
     - +0.030
     - -0.175
   * - Spare cells
     - 0.000
     - 0.000
     - 0.002
     - 0.000
     - --
     - --
     - --
     - 0.000
   * - Total outside the macros
     - 14.360
     - 16.820
     - 16.432
     - 16.430
     - 16.742
     - 20.072
     - -3.330
     - -2.460

The following table gives D0's and C0's power outside the macros by kind
of cell, in mW, from the same runs.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 12

   * - Kind
     - Release 1.7 (D0)
     - Release 1.6 (C0)
     - Change
   * - Clock tree buffers, final layout
     - 3.359 (843 cells)
     - 4.382 (1,843 cells)
     - -1.023
   * - Clock muxes and buffers ahead of them
     - 0.018
     - 0.023
     - -0.005
   * - Clock gates, RTL
     - 0.103 (164)
     - 0.077 (140)
     - +0.026
   * - Clock gates, inferred
     - 0.325 (408)
     - 0.247 (338)
     - +0.078
   * - Free-running registers, core_clk
     - 2.857 (1,658)
     - 4.781 (3,026)
     - -1.924
   * - Free-running registers, lane clocks
     - 1.751 (1,228)
     - 1.756 (1,228)
     - -0.005
   * - Registers behind RTL gates
     - 1.174 (8,316)
     - 0.744 (7,524)
     - +0.430
   * - Registers behind inferred gates
     - 1.319 (3,815)
     - 1.277 (3,239)
     - +0.042
   * - Combinational logic and data buffers
     - 3.188
     - 3.094
     - +0.094
   * - Hold buffers
     - 0.264 (659)
     - 0.439 (886)
     - -0.175
   * - Spare cells
     - 0.000
     - 0.000
     - 0.000
   * - Total
     - 14.358
     - 16.820
     - -2.462

===========================================================================
Layout Pictures
===========================================================================

The pictures of the released layouts are given in the following table.
Release 1.1 adds ECO 1's 24 cells to release 1.0's layout, and B1's used
spares and their nets are drawn over the 29.6 x 48.5 um of B0's layout
that they span (run b1-1b).

============= ================================ ====================================================
Release       Picture                          Shows
============= ================================ ====================================================
1.0           ``runs/frp_routed.png``          the routed layout
1.1           ``runs/frp_eco1_cells.png``      ECO 1's cells
1.2           ``runs/frp_1g25_routed.png``     the routed layout
1.3           ``runs/frp_lp_routed.png``       the routed layout with its clock gates marked
1.4           ``runs/frp_b0_routed.png``       the routed layout in the slice's outline
1.5           ``runs/frp_b1_cells.png``        B1's used spares and their nets
1.6           ``runs/frp_c0_routed.png``       the routed layout with its spares and tie pairs
1.7           ``runs/frp_d0_routed.png``       the routed layout with its spares, tie pairs and
                                               clock gates
1.8           ``runs/frp_d0_1g25_routed.png``  the same for the 1.25 GHz grade of D0
1.9           ``runs/frp_d0_1g4_routed.png``   the same for the 1.4 GHz grade of D0, as
              at commit b0262d4
1.10          ``runs/frp_d0_1g4_routed.png``   the same for release 1.10's layout
============= ================================ ====================================================

===========================================================================
Open Items of Earlier Releases
===========================================================================

The following items concern releases 1.2 to 1.9 alone and are not judged
by the sign-off command.

* Release 1.9's core_clk spreads over 91.1 ps at SS on its sign-off
  extraction once the macros' 16 clock pins count among the sinks,
  against the limit of 80 ps, because its bank clock gates clock the
  macros 61 to 71 ps ahead of the register mean. The own clock report of
  that release counted the registers alone (46.7 ps). Release 1.10
  replaces it.

* Base B0's spare flops carry no scan, so B1's flag took an AO22 and an
  inverter to join chain 16. C0 carries SDFHx1 spares instead (design
  review R13), and its trial change put one on a chain by its SI and SE
  alone.
* For B1, the sign-off command's frozen check leaves M1 out of the held
  layers. B1 lands new V1 vias inside the M1 pins of cells, and that check
  counts every such landing as a change of M1, although no M1 shape moves.
  In its place, B1's GDS is compared layer by layer with base B0's
  (``scripts/layer_diff.py``, run by ``make b1-gds``), and the build fails
  if M1 or any layer below it, the cells' own layers, M8 or M9 differ.
  ``make layer-diff-selftest`` shows that comparison passing on B0's own
  GDS and failing on copies with one M1 rectangle added, one M8 strap
  moved, or both. The M2 and V1 shapes inside some cells (the scan flops,
  clock gates and full adders among them) cannot be held that way, because
  a metal change routes on the same layers. The same holds for C0's trial.
* The kit has no antenna rules, so B1's and C0's trial's new nets are not
  checked for antennas.
* The sign-off DRC drew 141 of C0's 160 windows over 25 draws, every
  window outside the macro column among them, with no judged marker
  (``runs/c0-drc-windows.txt``). Five of the 19 never drawn (c2r2 to c2r5
  and c2r14) have 29.4% to 36.5% of their area outside the macros, as
  much as windows that were drawn, so they were missed by chance. The
  other 14 (c3r1 to c3r14) have 2.8% to 12.6% outside the macros, hold no
  cell and only wires of M4 and above, and no draw took a window with less
  than 29.4% outside the macros. The command treats the macros as black
  boxes and documents how many windows it draws, not how it picks them, so
  these 14 count as out of its reach on the evidence of the draws alone.
  The routing check runs the router's rule check on the whole database.
* The sign-off DRC drew 161 of B1's 187 windows over 17 draws and 139 of
  B0's over 9, with no judged marker (``runs/b1-drc-windows.txt``,
  ``runs/b0-drc-windows.txt``). Each of the 15 windows that B1's changed
  shapes touch was drawn at least once on B1; 26 windows were never drawn,
  most of them over the macro column.
* The sign-off DRC deck drew 127 of release 1.2's 187 windows over seven
  draws, with no judged marker. Of the 60 never drawn, 38 lie over and
  beside the macro column.
* Release 1.2 holds 1,286 hold buffers, 740 of them on shift paths only,
  against 739 and 220 in release 1.0. Run 1g25-hold finds the cause in the
  scan restitch by clock leaf; the revision links its chains in clock tree
  order (42 shift-only buffers), and release 1.2's layout stays as it
  is.
* The revision's power saving rests on the testbench's workload, in which
  the gated registers load in 0.3% (completion queue) to 41.2% (reader) of
  the cycles. Its static drop is judged; no run judges the dynamic drop
  where many gate enables rise together.

===========================================================================
Run Records
===========================================================================

The runs behind each release are recorded in runs/, one record for each
run, and are given in the following table. The record "Layout runs of
frp" tables the layout runs of every release together.

========= ===============================================================
Release   Runs
========= ===============================================================
1.0       synthesis, place-1 to place-5, cts-1, route-1 to route-5,
          signoff-1, signoff-2, release-1.0
1.1       eco-1, release-1.1
1.2       1g25-start, 1g25-1 to 1g25-3, 1g25-hold, release-1.2
1.3       lp-start, lp-1 to lp-5, release-1.3
1.4       b0-1, b0-trial, release-1.4
1.5       b1-1, release-1.5
1.6       c0-1, c0-trial, release-1.6
1.7       d0-a7, d0-1, release-1.7
1.8       d0g-start, d0g-1 to d0g-3, release-1.8
1.9       d0h-start, d0h-1 to d0h-7, release-1.9
1.10      d0h-8, release-1.10
========= ===============================================================

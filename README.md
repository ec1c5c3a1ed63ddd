# frp: flit reassembly and header-decode probe

frp is one debug slice of a server processor's coherent mesh. It receives the
flits that a mesh stop mirrors over four 32-bit source-synchronous lanes,
reassembles the interleaved messages of 32 virtual channels, decodes each
message header into a 96-bit summary, matches messages against six
programmable filters, and sends 160-bit trace records and eight trigger lines
to the debug system. It is one flat block in ASAP7 with about 54,000 placed
cells and eight register-file macros, and its lane receivers sit on the west
edge. It comes in six builds of one outline and pins: the slice at a
1.125 GHz core clock (releases 1.0 and 1.1), the 1.25 GHz grade (release
1.2), the low-power revision of the 1.125 GHz slice (release 1.3), base
B0, the revision with spare cells and a metal-programmable IDENT (release
1.4), and B1, B0's first metal-only change, which adds a loss flag in
STATUS (release 1.5). C0 (release 1.6) is B1's function as a new base in a
smaller outline with pins of its own, and D0 (release 1.7) is C0 with less
power in C0's outline and pins.

<img src="runs/frp_d0_routed.png" alt="Routed layout of D0, release 1.7, with its macros, spare islands, identification cells and clock gates marked" width="280">

The picture shows the routed layout of D0, release 1.7: lanes at the west
pins, the column of eight macros, the filters east of it, with the 52
spare islands in green, IDENT's 16 tie pairs in yellow, the 408 clock
gates that synthesis inferred in pale cyan and the RTL's 164 gates in pink
(`make d0-picture`). C0's layout, with its spares and tie pairs, is in
`runs/frp_c0_routed.png`, base B0's, in the slice's outline, in
`runs/frp_b0_routed.png`, the revision's with its clock gates marked in
`runs/frp_lp_routed.png`, the grade's in `runs/frp_1g25_routed.png` and
release 1.0's in `runs/frp_routed.png`, and release 1.1 adds ECO 1's 24
cells to release 1.0's (`runs/frp_eco1_cells.png`). B1's used spares and
their nets are drawn in `runs/frp_b1_cells.png` (run b1-1b), over the
29.6 x 48.5 um of B0's layout that they span.

## Release 1.7

Release 1.7 is D0, a low-power revision of C0: C0's function, outline,
pins and spare islands, laid out anew to draw 45.50 mW on the workload
against C0's 47.96 mW and the goal of 46.2 mW (run d0-1). D0 drops into
C0's place: its LEF equals C0's byte for byte, and its pins, pin order and
outline are frozen to C0's in its sign-off configuration. IDENT reads
64'h4652_5000_0006_1700 (base 8'h17, metal 8'h00). The saving comes from
three places. The clock tree builder's skew bound of 15 ps, which in C0's
fuller core doubled the tree buffers (finding A7), is 40 ps, half the
limit, so D0's trees hold 843 buffers against C0's 1,843 (run d0-a7). The
VC drop counts and the protocol error and link abort counters load only
when a count is pending, so synthesis puts them behind clock gates. Each
deskew queue entry loads through an RTL clock gate of its own, since
synthesis infers none where the lane crossing's bound ends. D0's RTL is
proved equal to C0's (`make d0-rtl-equivalence`), and the plan was
reviewed before the layout (design review, section "Low-Power Revision
D0"). D0 is built in `build/frp_d0` (`make d0-gds`, every stage also as
`make d0-STAGE`), from C0's patched sources and `eco/d0_rtl.patch`, with
its settings in `flow/frp_d0.mk`. Releases 1.0 to 1.6 stay buildable with
the same final DEFs and GDS.

## Release 1.6

Release 1.6 is C0, a compact derivative for die cost: release 1.5's
function, with ECO 1's held triggers and B1's loss flag built by synthesis
from the RTL, laid out anew as a base in an outline of 99.090 x 153.360 um
(15,196 um2), 12.7% less than the slice's 17,399 um2. The slice is placed
four times in each chip, so the saving counts four times. C0 is not a
drop-in replacement for releases 1.0 to 1.5: its pins keep the slice's
edges and order but have places of their own (`flow/c0_pins.txt`), and a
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
C0's base layers frozen. C0 is built in `build/frp_c0` (`make
c0-gds`, every stage also as `make c0-STAGE`), from B1's patched sources
and `eco/c0_rtl.patch`, with its settings in `flow/frp_c0.mk`. Releases
1.0 to 1.5 stay buildable with the same final DEFs and GDS.

## Release 1.5

Release 1.5 is B1, the first metal-only change on base B0 and a drop-in
replacement for it. STATUS bit 1 (`lost`) is set when a message is dropped
on a VC overflow or a trace record or read response is dropped on a full
output queue, at the edge at which the matching drop counter counts, and
holds until the next core reset. It is read with STATUS in the packet's
cycle D+1 (specification, section "Metal Change B1"). IDENT reads
64'h4652_5000_0006_1401. B1 is made of ten of B0's spare cells (a flop,
four AO22, three NOR2, a NAND2 and an inverter, in islands 12, 20, 23, 24
and 25) and IDENT bit 0's tie pair, joined by ten new nets in the metal
layers alone: no cell is added, removed, moved or resized, and the masks
that change are V1 to V5 and M2 to M6. The flag flop joins scan chain 16
through an AO22 multiplexer. The build starts from B0's final DEF
(`build/frp_b1`, `make b1-gds`), with the change list in
`eco/b1_changes.txt` from its generator `scripts/b1_changes.py`, and the
RTL and testbench changes in `eco/b1_rtl.patch` and `eco/b1_tb.patch`.
Outline, pins, LEF, port delays, every target and the power goal are
B0's. Releases 1.0 to 1.4 stay buildable with the same final DEFs and GDS.

## Release 1.4

Release 1.4 is base B0, a drop-in replacement for release 1.1 and the
low-power revision at the same core_clk of 0.8889 ns, with spare cells and
a metal-programmable identification in its base layers, so that a later
fix and the IDENT value that names it can be made in the metal masks
alone. It has the revision's function and settings, and is a new layout of
release 1.1's patched sources with the base's own patch, in a build of its
own (`build/frp_b0`, `make b0-gds`, settings in `flow/frp_b0.mk`). IDENT
reads 64'h4652_5000_0006_1400: bits 15:8 name the base (8'h14) and bits
7:0 the metal change (8'h00), each bit driven by a tie cell of its own with
the opposite tie cell beside it. 912 spare cells, each with its own tie
cell, stand in 52 islands at k-means centres of the registers and one
island inside each lane region, 161.5 um2 or 1.0% of the core. A trial
metal-only change on a copy of the routed base (run b0-trial, not a
release) moved IDENT's bit 0 and clocked one spare flop from a core_clk
leaf, and passed the sign-off command with the base layers frozen.
Releases 1.0 to 1.3 stay buildable with the same final DEFs and GDS.

## Release 1.3

Release 1.3 is the low-power revision, a drop-in replacement for release
1.1 at the same core_clk of 0.8889 ns. It has release 1.1's function, with
held trigger pulses, its outline, pins, pin order and LEF, and every target
of the specification, and draws 47.88 mW on the workload against release
1.1's 51.21 mW, 3.33 mW or 16.6% less outside the macros. It is a new
layout of release 1.1's patched sources in a build of its own
(`build/frp_lp`, `make lp-gds`), in which synthesis puts clock gates
(ICGx2) in front of 3,271 enable registers in 341 groups of two or more.
Its settings that differ from release 1.0's stand in `flow/frp_lp.mk`, each
with the run that measured it: the gate cell and the minimum group width,
the clock tree's slew aim of 70 ps, which keeps the insertion under 350 ps
with the gates in the tree, scan chains linked in clock tree order, which
take the shift-only hold buffers from 358 to 42, and release 1.1's pin
table. Every gate's test enable is tied to scan_en, so all 20 chains shift
through the gated registers. Releases 1.0, 1.1 and 1.2 stay buildable with
the same final DEFs and GDS (`make gds`, `make eco1-gds`, `make
grade-gds`).

## Release 1.2

Release 1.2 is the 1.25 GHz grade (core_clk 0.8 ns), a drop-in replacement
for release 1.1. It has release 1.1's function, with held trigger pulses,
its outline, pins and pin order, its lane clocks of 1.0 GHz and its port
delays in ps. It is a new layout of release 1.1's patched sources,
synthesized, placed, clocked and routed for 0.8 ns in a build of its own
(`build/frp_1g25`, `make grade-gds`). Its settings that differ from release
1.0's stand in `flow/frp_1g25.mk`: the core_clk period, which the
constraints take from one setting (FRP_CORE_PERIOD), and the table of
release 1.1's pin shapes that its floorplan places. Releases 1.0 and 1.1
stay buildable with the same final DEFs (`make gds`, `make eco1-gds`).

## Targets and results

The following table holds the specification's targets against release
1.7, configuration frp-d0, run d0-1 and run release-1.7 (layout of commit 2eb1616, figures 7871269),
release 1.6, configuration frp-c0, run release-1.6 from commit 322f534
(figures 9b21197, own checks at b4742a3), release 1.5, configuration frp-b1, run
release-1.5 from commit bd0c22c (figures 82413c1), and
release 1.4, configuration frp-b0, run release-1.4 from commit 8489f75,
with releases 1.3 (frp-lp, commit 8bf133d), 1.2 (frp-1g25, commit
0746466), 1.1 (frp-eco1, commit c50e08f) and 1.0 (frp, commit fd8672f)
beside it. Every figure comes from the sign-off command's report, or from
the project's own checks where the row says so. The clock rows are taken
on the sign-off command's extraction of each build (release 1.4's run for
releases 1.0 to 1.4, `runs/clock-extraction.txt`, release 1.6's for C0
and run d0-1's for D0). Where a limit follows
the period, the grade's comes second.

| Target | Limit | Release 1.7 (D0) | Release 1.6 (C0) | Release 1.5 (B1) | Release 1.4 (base B0) | Release 1.3 (low power) | Release 1.2 (1.25 GHz) | Release 1.1 | Release 1.0 |
|---|---|---|---|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS under the release bars (30 checks, frozen 3 of 3, goals 6 of 6, record 26 of 26) | SIGNOFF PASS under the release bars (29 checks, goals 6 of 6, record 26 of 26; nothing frozen) | SIGNOFF PASS under the release bars (30 checks, frozen 8 of 8, goals 6 of 6, record 26 of 26) | SIGNOFF PASS under the release bars (30 checks, frozen 3 of 3, goals 6 of 6, record 26 of 26) | SIGNOFF PASS under the release bars (30 checks, frozen 3 of 3, goals 6 of 6, record 26 of 26) | SIGNOFF PASS under the release bars | SIGNOFF PASS under the release bars | SIGNOFF PASS |
| core_clk period | 0.8889 ns (0.8 ns) | 0.8889 ns | 0.8889 ns | 0.8889 ns | 0.8889 ns | 0.8889 ns | 0.8 ns | 0.8889 ns | 0.8889 ns |
| Pins, pin order, outline against release 1.1 | unchanged; C0 its own; D0 C0's | C0's: 0, 0, 0 changes against C0's final DEF (frozen check); LEF equal to C0's byte for byte; pins equal to `flow/c0_pins.txt` | C0's own outline and pins, held to `flow/c0_pins.txt` (own pin check); a LEF of its own | 0, 0, 0 changes against B0 (frozen check, with B0's base layers and V7 to M9); LEF equal byte for byte | 0, 0, 0 changes (frozen check); LEF equal byte for byte | 0, 0, 0 changes (frozen check); LEF equal byte for byte | 0, 0, 0 changes | -- | -- |
| Power on the workload | 48.2 mW (releases 1.3 to 1.6), 46.2 mW (D0); reported | 45.50 mW (macros 31.14 mW, estimate); spare cells 0.000 mW; goal 46.2 mW | 47.96 mW (macros 31.14 mW, estimate); spare cells 0.000 mW | 47.57 mW (macros 31.14 mW, estimate); spare cells 0.002 mW | 47.57 mW (macros 31.14 mW, estimate); spares 0.45 uW | 47.88 mW (macros 31.14 mW, estimate) | 53.35 mW | 51.21 mW | 51.19 mW |
| Power outside the macros | 15% below release 1.1's; D0 25% | 14.36 mW, 28.5% below 20.07 mW | 16.82 mW, 16.2% below 20.07 mW | 16.43 mW, 18.1% below 20.07 mW | 16.43 mW, 18.1% below 20.07 mW | 16.74 mW, 16.6% below 20.07 mW | 22.17 mW | 20.07 mW | -- |
| Throughput, lanes at the core period | 1000 flits per 1000 core cycles | 1000 | 1000 | 1000 | 1000 | 1000 | 1000 | 1000 | 1000 |
| No loss at the full link rate | 1000 flits per 1000 link cycles | 1000 | 1000 | 1000 | 1000 | 1000 | 1000 | 1000 | 1000 |
| Trigger after the last flit leaves the lane FIFOs | 16 core cycles | 13.99; 103.21 behind a full reader backlog | 13.99; 103.21 behind a full reader backlog | 13.99; 103.21 behind a full reader backlog | 13.99; 103.21 behind a full reader backlog | 13.99; 103.21 behind a full reader backlog | 14 at most; 103.22 | 13.99; 103.21 | 13.99; 103.21 |
| Shortest trigger pulse at the pins | 2 core cycles | 2 (1,777.8 ps) | 2 (1,777.8 ps) | 2 (1,777.8 ps) | 2 (1,777.8 ps) | 2 (1,777.8 ps) | 2 (1,600 ps) | 2 (1,777.8 ps) | 1 |
| Die area | 17,400 um2; C0 and D0 15,200 um2 | 15,196 um2, C0's outline | 15,196 um2 (99.090 x 153.360 um), 87.3% of the slice's | 17,399 um2 | 17,399 um2 | 17,399 um2 (108.486 x 160.380 um) | 17,399 um2 | 17,399 um2 | 17,399 um2 |
| Setup slack, func, SS / TT / FF | 0 ps | +91.0 / +195.6 / +202.5 ps, TNS 0 | +77.8 / +196.6 / +203.4 ps, TNS 0 | +76.6 / +195.1 / +201.9 ps, TNS 0 | +77.0 / +195.1 / +201.9 ps, TNS 0 | +76.3 / +195.8 / +202.9 ps, TNS 0 | +51.6 / +152.9 / +200.7 ps | +101.3 / +196.9 / +203.4 ps | +101.8 / +196.9 / +203.4 ps |
| Hold slack, func, SS / TT / FF | 0 ps | +18.7 / +16.6 / +8.5 ps | +26.7 / +14.1 / +7.9 ps | +28.2 / +15.8 / +8.7 ps | +28.2 / +15.8 / +8.7 ps | +27.0 / +16.2 / +8.6 ps | +26.1 / +17.0 / +9.7 ps | +22.1 / +14.9 / +9.7 ps | +22.1 / +14.9 / +9.4 ps |
| Setup and hold slack, shift | 0 ps | setup +5619 ps at SS, hold +5.1 ps at SS | setup +5582 ps at SS, hold +7.9 ps at FF | setup +5577 ps at SS, hold +8.7 ps at FF | setup +5578 ps at SS, hold +8.7 ps at FF | setup +5623 ps at SS, hold +8.6 ps at FF | +5638 ps, +9.7 ps | +5599 ps, +9.7 ps | +5598 ps, +9.4 ps |
| core_clk skew and insertion at SS, on the sign-off extraction | 80 ps, 350 ps | 40.5 ps, 325.3 ps (FF 26.2, 193.6); own clock report | 33.4 ps, 306.4 ps (FF 24.8, 180.6); own clock report | 30.0 ps, 326.0 ps (FF 23.6, 194.3); own clock report | 30.0 ps, 326.0 ps (FF 23.6, 194.3) | 24.0 ps, 295.7 ps (FF 20.8, 180.0), gates in the tree | 22.2 ps, 320.1 ps (FF 17.4, 192.9) | 28.8 ps, 308.0 ps (FF 20.7, 177.9) | the same |
| rx clock insertion, spread at one lane, SS, on the sign-off extraction | 120 ps, 25 ps | 105.4 ps, 3.9 ps at most; own clock report | 107.2 ps, 4.0 ps at most; own clock report | 106.5 ps, 4.4 ps at most; own clock report | 106.5 ps, 4.4 ps at most | 107.7 ps, 3.9 ps at most | 106.6 ps, 3.8 ps | 107.5 ps, 4.0 ps | the same |
| Lane data-to-clock offset at SS and FF | ±60 ps | SS -23.4 to +27.9 ps, FF -16.1 to +6.9 ps; own lane offset | SS -24.6 to +26.8 ps, FF -16.1 to +6.4 ps; own lane offset | SS -23.4 to +29.0 ps, FF -15.4 to +8.0 ps; own lane offset | SS -23.4 to +29.0 ps, FF -15.4 to +8.0 ps; own lane offset | SS -26.5 to +27.9 ps, FF -17.5 to +6.9 ps; own lane offset | SS -24.5 to +27.2, FF -15.9 to +6.8 ps | SS -25.3 to +26.1, FF -16.0 to +6.1 ps | the same |
| Port registers from the mean arrival, core_clk / rx / scan_clk | 40 (44.4), 50, 500 ps | 16.6 / 1.3 / 26.1 ps at SS | 12.4 / 1.5 / 50.3 ps at SS | 6.6 / 1.2 / 30.7 ps at SS | 6.6 / 1.2 / 30.6 ps at SS | 8.5 / 1.5 / 30.3 ps at SS | 9.3 / 1.6 / 27.2 ps | 6.4 / 1.5 / 24.3 ps | 6.4 / 1.5 / 24.3 ps |
| SLVT share of cells | 28% | 1.85% (943 of 50,876 cells); own cell report | 1.40% (743 of 53,209 cells); own cell report | 1.26% (662 of 52,346 cells); own cell report | 1.26% (662 of 52,346 cells); own cell report | 1.64% (836 of 50,866 cells); own cell report | 1.90% | 1.73% | 1.73% |
| Utilization at the floorplan (netlist, macros and spares) | 55% to 57% of the frozen core; C0 about 64.5% | 64.24% of C0's core with the spares (63.26% netlist and macros, 0.98% spares; own window 63% to 66%); 77.2% after routing | 64.44% of C0's core with the spares (63.45% netlist and macros, 0.98% spares; own window 63% to 66%); 78.5% after routing | 56.13% with the spares (55.13% netlist and macros, 0.99% spares); 67.7% after routing | 56.12% with the spares (55.13% netlist and macros, 0.99% spares); 67.7% after routing | 55.13%; 66.5% of the core after routing | 56.14%; 68.6% | 56.04%; 67.3% | the same |
| Static IR drop per rail | 2% | 1.56% (10.93 mV) | 1.57% (10.96 mV) | 1.69% (11.83 mV) | 1.69% (11.83 mV) | 1.69% (11.83 mV) | 1.83% (12.81 mV) | 1.75% (12.22 mV) | 1.75% |
| Registers, and behind clock gates | 15,016 as release 1.1 | 15,017 as C0, 152 spare flops apart; 3,815 behind 408 inferred gates, 8,316 behind the RTL's 164, 2,886 free-running (`runs/d0-register-groups.txt`) | 15,017: release 1.1's and the loss flag, 152 spare flops apart; 3,239 behind 338 inferred gates (runs/c0-register-groups.txt) | 15,017: B0's 15,016 and the flag, a spare flop; 163 spare flops left | 15,016 as release 1.3, and 164 spare flops apart; 3,271 behind 341 inferred gates | 15,016; 3,271 behind 341 inferred gates, 7,524 behind the RTL's 140, 4,221 free-running, each listed by group in runs/lp-5-register-groups.txt | 15,016; 7,524 behind 140 | the same | 15,008 |
| Hold buffers | reported | 659, 30 on shift paths only | 886, 40 on shift paths only | 613, 32 on shift paths only | 613, 32 on shift paths only | 678, 42 on shift paths only | 1,286, 740 | 739, 220 | 739, 220; own hold buffer report |
| Signal layers | M1 to M7 | none above M7 | none above M7 | none above M7 | none above M7 | none above M7 | the same | the same | the same |
| Router violations, DRC, LVS | 0 | 0; 0 judged markers in 143 of 160 windows over 15 draws, every window less than half over the macros among them; pass | 0; 0 judged markers in 141 of 160 windows over 25 draws, every window outside the macro column among them; pass | 0; 0 judged markers in 161 of 187 windows over 17 draws, all 15 windows that the change touches among them; pass | 0; 0 judged markers in 139 of 187 windows over 9 draws; pass | 0; 0 judged markers in 112 of 187 windows over 5 draws; pass | 0; 0 judged markers in 127 of 187 windows over 7 draws; pass | 0; 103 of 187 windows over 4 draws; pass | 0; 163 of 187 windows over 19 draws |
| Coverage of lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants caught, all and control | 85%, 70% | 96.7%, 100% | 96.7%, 100% | 96.7%, 100% | 96.7%, 100%; bit 25 caught by the error counter bench | 96.7%, 100% | 96.7%, 100% | 96.7%, 100% | 96.7%, 100% |
| Placed netlist equal to the RTL | proved | proved (make d0-equivalence, CI), and D0's netlist to C0's RTL (make d0-rtl-equivalence, CI) | proved (make c0-equivalence, CI), and by the sign-off equiv and rtl checks | proved by the sign-off equiv check against the resynthesis of B1's RTL, and the rtl check | proved with the synthesis hints (make b0-equivalence, CI) | proved with the synthesis hints (make lp-equivalence, CI) | proved | ECO netlist proved | proved |
| Scan shift and capture, four-state reset | pass | pass through all 20 chains, gated queue entries among them; own checks | pass through all 20 chains, spare flops off the chains; own checks | pass through all 20 chains, the flag on chain 16 (862 stages) behind its AO22; STATUS bit 1 reads 0 after both resets; own checks | pass through all 20 chains, spares off the chains; own checks | pass through all 20 chains, gated registers among them; own checks | pass | pass | pass |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, offset report | build/frp_d0/views with the spare island table; every arc of the six Liberty views within 0.74 ps of flat timing; LEF equal to C0's | build/frp_c0/views with the spare island table; every arc within 0.78 ps of flat timing | build/frp_b1/views with the spare usage table; every arc within 0.79 ps of flat timing | build/frp_b0/views with the spare island table; every arc within 0.79 ps of flat timing | build/frp_lp/views; every arc of the six Liberty views within 0.71 ps of flat timing | build/frp_1g25/views | build/frp_eco1/views | build/frp/views |

The power outside the macros is given by unit in the following table, in
mW, split by `scripts/power_breakdown.py` from the sign-off command's
instance table: D0 from run d0-1 (`runs/d0-power.txt`), C0 from run
release-1.6 (`runs/c0-power.txt`), B1 from
run release-1.5 (`runs/b1-power.txt`), base B0 from run release-1.4
(`runs/b0-power.txt`), the revision from run lp-5 and release 1.1 from run
lp-start. The changes are the revision's against release 1.1 and D0's
against C0. C0's clock network holds 1,843 tree buffers against B0's 961
for the same 15,033 sinks (design review, finding A7); D0's holds 843.
Each table holds the Liberty power of the cells; the sign-off figure adds
2.5 mW for each macro.

| Unit | Release 1.7 (D0) | Release 1.6 (C0) | Release 1.5 (B1) | Release 1.4 (B0) | Release 1.3 | Release 1.1 | Change, 1.3 against 1.1 | Change, D0 against C0 |
|---|---|---|---|---|---|---|---|---|
| Lane receivers | 2.299 | 2.307 | 2.301 | 2.301 | 2.306 | 2.296 | +0.010 | -0.008 |
| Align | 1.160 | 1.977 | 1.967 | 1.967 | 1.947 | 1.939 | +0.008 | -0.817 |
| VC tracker | 1.000 | 1.762 | 1.766 | 1.766 | 1.819 | 2.485 | -0.666 | -0.762 |
| Reader | 1.128 | 1.076 | 1.073 | 1.073 | 1.088 | 1.659 | -0.571 | +0.052 |
| Decoder | 0.183 | 0.192 | 0.185 | 0.185 | 0.196 | 0.191 | +0.005 | -0.009 |
| Filters | 1.391 | 1.375 | 1.396 | 1.396 | 1.386 | 1.320 | +0.066 | +0.016 |
| Trace packer | 1.109 | 1.116 | 1.111 | 1.111 | 1.114 | 1.781 | -0.667 | -0.007 |
| Completion queue | 0.723 | 0.716 | 0.713 | 0.713 | 0.716 | 2.262 | -1.546 | +0.007 |
| Buffer banks | 0.731 | 0.594 | 0.675 | 0.675 | 0.670 | 0.648 | +0.022 | +0.137 |
| Configuration and other logic | 0.566 | 0.538 | 0.572 | 0.572 | 0.563 | 0.560 | +0.003 | +0.028 |
| Clock network, gates included | 3.806 | 4.728 | 4.368 | 4.367 | 4.659 | 4.681 | -0.022 | -0.922 |
| Hold buffers | 0.264 | 0.439 | 0.302 | 0.302 | 0.279 | 0.249 | +0.030 | -0.175 |
| Spare cells | 0.000 | 0.000 | 0.002 | 0.000 | -- | -- | -- | 0.000 |
| Total outside the macros | 14.360 | 16.820 | 16.432 | 16.430 | 16.742 | 20.072 | -3.330 | -2.460 |

The following table gives D0's and C0's power outside the macros by kind
of cell, in mW, from the same runs.

| Kind | Release 1.7 (D0) | Release 1.6 (C0) | Change |
|---|---|---|---|
| Clock tree buffers | 3.359 (843 cells) | 4.382 (1,843 cells) | -1.023 |
| Clock muxes and buffers ahead of them | 0.018 | 0.023 | -0.005 |
| Clock gates, RTL | 0.103 (164) | 0.077 (140) | +0.026 |
| Clock gates, inferred | 0.325 (408) | 0.247 (338) | +0.078 |
| Free-running registers, core_clk | 2.857 (1,658) | 4.781 (3,026) | -1.924 |
| Free-running registers, lane clocks | 1.751 (1,228) | 1.756 (1,228) | -0.005 |
| Registers behind RTL gates | 1.174 (8,316) | 0.744 (7,524) | +0.430 |
| Registers behind inferred gates | 1.319 (3,815) | 1.277 (3,239) | +0.042 |
| Combinational logic and data buffers | 3.188 | 3.094 | +0.094 |
| Hold buffers | 0.264 (659) | 0.439 (886) | -0.175 |
| Spare cells | 0.000 | 0.000 | 0.000 |
| Total | 14.358 | 16.820 | -2.462 |

## Status

Closed: the specification, the protocol models, the RTL at full size, the
testbench with its twelve runs, the constraints of both modes, synthesis,
floorplan on the frozen outline, power grid, scan insertion and placement,
clock trees with the scan chains reordered by clock leaf, routing, the ECO
rounds in both modes, the GDS, the hand-off views, release 1.0, ECO 1 with
release 1.1, the 1.25 GHz grade with release 1.2, the low-power revision
with release 1.3, base B0 with release 1.4 and its trial metal-only
change, B1 with release 1.5, C0 with release 1.6 and its trial
metal-only change, and D0 with release 1.7. The project's own checks (lane offset, skew and
insertion delay on each build's sign-off extraction, SLVT share and
utilization, hold buffers by class, floorplan and scan structure on the
final layout, scan shift, scan capture, the four-state reset check and the
check of the views) run on all eight layouts, each seen to fail on a bad
input, the revision's, the base's and B1's LEFs are compared with release
1.1's and D0's with C0's, C0's and D0's pins with C0's pin table, the spare
reports of B0, C0 and D0 check their ties and IDENT pairs, and B1's its
spares used and left against the base's cells. CI runs the sign-off command's lock, design, bench, coverage
and mutants checks for release 1.0, its lock, design, bench and mutants
checks on the patched copy and its lock, design and bench checks on the
grade, the revision, the base, B1, C0 and D0, the flow to placement of
release 1.0, the grade, the revision, the base, C0 and D0 with their
checks, early sign-off on the six placed layouts, the equivalence proofs
of the six placed netlists, of the ECO netlist and of D0's netlist
against C0's RTL, the error counter bench with its selftest, B1's bench on
B0's RTL (which must fail), the check of B1's change list against its
generator on B0's layout, the metal-only stage's selftest and the GDS
layer comparison's selftest. CI runs its 52 steps in seven groups over two
lanes (`build/ci` keeps each step's log). It passed all 52 steps in
32 min 55 s on a clean clone of commit 52c760d while the release rebuild
and eight DRC draws shared the machine (load 20 to 30 on 15 cores; the
lanes took 1,966 s and 1,802 s), and in 17 min 59 s on a clean clone of
commit bc23880 with D0's files of that time at a load of 5 to 18. CI took
21 min 38 s with 44 steps, one after another, for release 1.6, alone on
the machine. No run of the final CI alone on the machine was made.
`make signoff` on a fresh clone of commit 7871269 rebuilt the eight
layouts in 21 min, two at a time, with every final DEF and GDS equal to
those recorded for releases 1.0 to 1.6 and to run d0-1's, and the eight
sign-off runs, two at a time, passed in the next 76 min, while CI and DRC
draws shared the machine; the own checks followed, one build after
another, and all passed, in 2 h 14 min in all (runs/release-1.7.rst). Release 1.6's serial run took 2 h 21 min
for seven builds.
`signoff/pending` holds no row: nothing fails.

Flat timing across a hierarchy does not apply: `frp` is one flat level.

**RTL freeze.** From commit 721c887 on, the RTL, the outline and the pin
placement are frozen: die 108.486 x 160.380 um (17,399 um2), core 104.166 x
156.060 um (16,256 um2), pins as `flow/pins.tcl` places them for release
1.0. The grade and the revision place the same pins from a table of
release 1.1's pin shapes (`flow/frozen_pins.txt`), and their sign-off
configurations hold them to release 1.1's final DEF. ECO 1, the grade and
the revision take a patched copy of the RTL; rtl/ is unchanged.

Open, and not judged by the sign-off command:

* A held pulse of two core cycles lasts 1,600 ps in the grade. The
  cross-trigger matrix must take its half-rate clock from the grade's
  core_clk, or it misses about one pulse in ten (design review G1). No run
  models the matrix.
* IDENT reads 16'h0100 in releases 1.0 to 1.3, so software cannot tell
  them apart; base B0 reads 16'h1400, B1 16'h1401, C0 16'h1600 and D0
  16'h1700.
* Five compare points of the sign-off rtl check (u_vc_tracker.abort_pending)
  rest on random cycles in every build: synthesis and the check build the
  count of open VCs as different adder trees, which its solver cannot
  relate. The equivalence check proves the whole netlist with no open point.
* One mutant survives the sign-off command's default draw: bit 25 of the
  protocol error counter, which needs 33,554,401 flits at the ports. The
  error counter bench catches it by forcing the count near its carries,
  but the command's mutant check builds its benches on a flattened copy of
  the mutated module, where the counter's name is gone, so the bench runs
  from make in CI and the command's figure stays 29 of 30.
* Base B0's spare flops carry no scan, so B1's flag took an AO22 and an
  inverter to join chain 16. C0 carries SDFHx1 spares instead (design
  review R13), and its trial change put one on a chain by its SI and SE
  alone.
* For B1, the sign-off command's frozen check leaves M1 out of the held
  layers. B1 lands new V1 vias inside the M1 pins of cells, and that check
  counts every such landing as a change of M1, although no M1 shape moves.
  In its place, B1's GDS is compared layer by layer with base B0's
  (`scripts/layer_diff.py`, run by `make b1-gds`), and the build fails if
  M1 or any layer below it, the cells' own layers, M8 or M9 differ. `make
  layer-diff-selftest` shows that comparison passing on B0's own GDS and
  failing on copies with one M1 rectangle added, one M8 strap moved, or
  both. The M2 and V1 shapes inside some cells (the scan flops, clock
  gates and full adders among them) cannot be held that way, because a
  metal change routes on the same layers. The same holds for C0's trial.
* The kit has no antenna rules, so B1's and C0's trial's new nets are not
  checked for antennas.
* C0's clock trees hold 1,843 buffers against B0's 961 for the same
  sinks, and 886 hold buffers against 613 (design review A7). The cause is
  the tree builder's skew bound of 15 ps in C0's fuller core: with the
  bound at 40 ps and nothing else changed, C0's netlist builds 938 tree
  buffers and needs 566 hold buffers (run d0-a7). C0's released layout
  stays as it is; D0 takes the bound of 40 ps. How the builder sets its
  cluster span from the bound and the core's fill is not documented, so
  the link is read from these runs alone.
* D0's queue entries and counters are the registers gated. The timestamp,
  summary and configuration stages load every cycle as in C0: gating them
  by a compare with their own value saved about 0.6 mW, but locked an
  unknown register in the four-state check of the netlist (design review
  D1). The lane FIFO words stay free-running, because a gate stage put the
  rx trees at 162 to 186 ps against 120 ps. D0 meets its power goal by
  0.70 mW on the testbench's workload.
* D0's proof against C0's RTL takes C0's names for the 792 queue entry
  registers (`eco/d0_register_names.sed`), which D0 keeps apart from the
  queue's array; without the renaming the search ends without an answer.
  `make d0-package-check` holds the swapped package to IDENT_BASE alone.
* D0's shift hold slack is +5.1 ps at SS, the smallest of the builds.
* C0's utilization window at the floorplan (63% to 66%) is the project's
  own, set from the outline that the die area goal allows; the
  specification's 55% to 57% holds for the slice's outline.
* The sign-off DRC drew 141 of C0's 160 windows over 25 draws, every
  window outside the macro column among them, with no judged marker
  (`runs/c0-drc-windows.txt`). Five of the 19 never drawn (c2r2 to c2r5
  and c2r14) have 29.4% to 36.5% of their area outside the macros, as
  much as windows that were drawn, so they were missed by chance. The
  other 14 (c3r1 to c3r14) have 2.8% to 12.6% outside the macros, hold no
  cell and only wires of M4 and above, and no draw took a window with less
  than 29.4% outside the macros. The command treats the macros as black
  boxes and documents how many windows it draws, not how it picks them, so
  these 14 count as out of its reach on the evidence of the draws alone.
  The routing check runs the router's rule check on the whole database.
* The power breakdowns (`scripts/power_breakdown.py`) give the Liberty
  power of the cells and macros, and their header gives the sign-off
  figure beside it, which adds 2.5 mW for each macro, and fails when the
  two disagree. `runs/b1-power.txt` and `runs/lp-start-power.txt` keep
  their old headers, because the runs they came from are no longer on
  disk.
* The sign-off DRC drew 143 of D0's 160 windows over 15 draws with no
  judged marker (`runs/d0-drc-windows.txt`), every window less than half
  over the macros among them. The 17 never drawn lie 71% to 89% over the
  macro column. A draw on D0 took c3r9, with 10.6% of it outside the
  macros, so these 17 were missed by chance, and their parts outside the
  macros (10.0 to 27.2 um2 each, the hold channels and the column's edges)
  are not checked by the deck.
* The sign-off DRC drew 161 of B1's 187 windows over 17 draws and 139 of
  B0's over 9, with no judged marker (`runs/b1-drc-windows.txt`,
  `runs/b0-drc-windows.txt`). Each of the 15 windows that B1's changed
  shapes touch was drawn at least once on B1; 26 windows were never drawn,
  most of them over the macro column.
* The sign-off DRC deck drew 127 of the grade's 187 windows over seven
  draws, with no judged marker. Of the 60 never drawn, 38 lie over and
  beside the macro column.
* The grade holds 1,286 hold buffers, 740 of them on shift paths only,
  against 739 and 220 in release 1.0. Run 1g25-hold finds the cause in the
  scan restitch by clock leaf; the revision links its chains in clock tree
  order (42 shift-only buffers), and the grade's released layout stays as
  it is.
* The revision's power saving rests on the testbench's workload, in which
  the gated registers load in 0.3% (completion queue) to 41.2% (reader) of
  the cycles. Its static drop is judged; no run judges the dynamic drop
  where many gate enables rise together.
* The four-state reset check judges trace_valid and the triggers after
  reset, not each register behind an inferred gate; the equivalence proof
  from reset covers those registers.
* Power recovery after routing (FRP_POWER_RECOVERY) gave 0.03 mW for 91 ps
  of setup slack in run lp-2, and is not used.
* Macro timing and power are typical-only estimates (no slow or fast views).
* The Liberty views' clock pulse widths leave out the block's reconvergence
  credit, and one SPEF serves every corner.
* The scan_clock run changes scan_mode while the lane clocks run, so no run
  shows scan_mode stopping a lane clock.

## Use

The test command, which `.ci/run` calls on a clean checkout:

    make ci

Other targets: `make synth`, `make place`, `make bench` (the testbench in the
simulator), `make model` (the protocol models, outside CI), `make gds`
(release 1.0), `make eco1-gds` (ECO 1 on the release 1.0 database, into
`build/frp_eco1`), `make grade-gds` (the 1.25 GHz grade, into
`build/frp_1g25`; every flow stage also as `make grade-STAGE`),
`make lp-gds` (the low-power revision, into `build/frp_lp`; every flow
stage also as `make lp-STAGE`), `make eco1-bench`, `make grade-bench`,
`make lp-bench`, `make eco1-equivalence`, `make grade-equivalence` and
`make lp-equivalence`, `make check-views`, `make own-checks`, `make eco1-own-checks`,
`make grade-own-checks` and `make lp-own-checks`, `make lp-lef-check`,
`make lp-register-groups`, `make lp-gate-picture`, `make b0-gds` (base B0,
into `build/frp_b0`; every flow stage also as `make b0-STAGE`),
`make b0-own-checks`, `make b0-lef-check`, `make b0-spare-report` (the
island table, distances and IDENT pairs) with `make
b0-spare-report-selftest`, `make b0-spare-picture`, `make b1-gds` (B1, the
metal-only change on B0's final DEF, into `build/frp_b1`; its stages as
`make b1-STAGE`), `make b1-changes-check`, `make b1-own-checks`,
`make b1-spare-report`, `make b1-picture`, `make b1-lef-check`,
`make b1-bench-selftest`, `make b1-metal-eco-selftest`,
`make layer-diff-selftest` (the GDS layer comparison on faulty copies of
B0's GDS), `make c0-gds` (C0, into `build/frp_c0`; every flow stage also
as `make c0-STAGE`), `make c0-own-checks`, `make c0-pin-table` and `make
c0-pin-check` (C0's pin table and the check of a layout against it), `make
c0-spare-report` with `make c0-spare-report-selftest`, `make
c0-spare-picture`, `make c0-register-groups`, `make c0-handoff-notes`,
`make c0-trial` (the trial metal-only change on a copy of C0's routed
layout, into `build/frp_c0_trial`) with `make c0-trial-signoff`, `make
c0-trial-own-checks` and `make c0-trial-spare-selftest`, `make d0-gds`
(D0, into `build/frp_d0`; every flow stage also as `make d0-STAGE`), `make
d0-own-checks`, `make d0-pin-check`, `make d0-lef-check` (D0's LEF against
C0's), `make d0-spare-report` with `make d0-spare-report-selftest`, `make
d0-register-groups`, `make d0-hold-buffers`, `make d0-rtl-equivalence`
(D0's netlist against C0's RTL) with `make d0-package-check`, `make
d0-picture`, `make d0-handoff-notes`, `make d0-lane-trial` (the lane FIFO
gates to the clock trees, into `build/frp_d0_lane`), `make leaf-histogram`
(a clock tree's registers per leaf), `make area-sources` and `make route-demand` (a layout's area by source at every
stage and its global route beside the macro column), `make drc-seeds`
and `make drc-windows` (more draws of the sign-off DRC and their
windows), `make b0-trial` (the
trial metal-only change on a copy of B0's routed layout, into
`build/frp_b0_trial`) and `make b0-trial-signoff` (its sign-off on
`signoff/frp_b0_trial.toml`), `make error-counter-bench` with its
selftest, `make power-report` (power by unit and kind from a
sign-off run), `make pin-table` (the pin table from release 1.1's layout),
and `make signoff` (a rebuild from an empty build folder of release 1.0,
ECO 1, the grade, the revision, base B0, B1, C0 and D0 to the GDS, two
layouts at a time, then the sign-off command on `signoff/frp.toml`,
`signoff/frp_eco1.toml`, `signoff/frp_1g25.toml`, `signoff/frp_lp.toml`,
`signoff/frp_b0.toml`, `signoff/frp_b1.toml`, `signoff/frp_c0.toml` and
`signoff/frp_d0.toml`, two runs at a time, and the own checks on the eight
layouts, with every log and the final hashes in `build/signoff/logs`;
`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` with the runs one at a
time, and `SIGNOFF_RECORD=NAME` records one configuration). `make views`
builds B1's hand-off views, `make c0-views` C0's and `make d0-views` D0's.
Build results go to `build/`.

The project needs the installed `signoff` command, which is its sign-off, and
the tools listed with their versions in `tools/README.rst`, where every command
of the synthesis, place-and-route, simulation and equivalence tools stands.
It also needs the ASAP7 platform of the installed OpenROAD flow scripts
(`$FLOW_HOME`), Verilator, OpenROAD for pictures and rumur for the models.

## Documents

The specification (`doc/specification.rst`, with the grade in its section
"The 1.25 GHz Grade", the revision in "The Low-Power Revision" and the base
in "Base B0", B1 in "Metal Change B1" and C0 in "Compact Derivative
C0"), the
interface (`doc/interface.rst`), the integration notes
(`doc/integration.rst`), the design review (`doc/design_review.rst`), the
protocol models (`doc/protocol_models.rst`), and the run records in
`runs/`, of which `runs/release-1.0.rst` to `runs/release-1.6.rst` record
the releases, `runs/eco-1.rst` the ECO, `runs/1g25-start.rst` to
`runs/1g25-3.rst` and `runs/1g25-hold.rst` the grade's runs,
`runs/lp-start.rst` to `runs/lp-5.rst` the revision's, `runs/b0-1.rst`
and `runs/b0-trial.rst` the base's, `runs/b1-1.rst` B1's, and
`runs/c0-1.rst` and `runs/c0-trial.rst` C0's.

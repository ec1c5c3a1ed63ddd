# frp: flit reassembly and header-decode probe

frp is one debug slice of a server processor's coherent mesh. It receives the
flits that a mesh stop mirrors over four 32-bit source-synchronous lanes,
reassembles the interleaved messages of 32 virtual channels, decodes each
message header into a 96-bit summary, matches messages against six
programmable filters, and sends 160-bit trace records and eight trigger lines
to the debug system. It is one flat block in ASAP7 with about 51,000 placed
cells and a column of eight register-file macros, and its lane receivers sit
on the west edge. Three builds are current. D0 (release 1.7) is the compact
low-power slice, and its 1.25 GHz and 1.4 GHz grades (releases 1.8 and
1.10) take D0's place at faster core clocks. Their power limit of 51.2 mW is what
release 1.1, the 1.125 GHz slice in the original outline, draws on the
workload. The earlier releases and their figures, release 1.1's among them,
are given in the frp Release History.

<img src="runs/frp_d0_1g4_routed.png" alt="Routed layout of the 1.4 GHz grade of D0, release 1.10, with its macros, spare islands, identification cells and clock gates marked" width="280">

The picture shows the routed layout of the 1.4 GHz grade of D0, release
1.10 (run d0h-8): lanes at the west pins, the column of eight macros, the
filters east of it, with the 52 spare islands in green, IDENT's 16 tie
pairs in yellow, the 408 clock gates that synthesis inferred in pale cyan
and the RTL's 164 gates in pink (`make d0-1g4-picture`). `make
d0-1g25-picture` and `make d0-picture` draw the other two in the same way.

## Current builds

The 1.4 GHz grade of D0 (release 1.10) is D0's function, outline, pins and
spare islands, laid out anew for a core_clk period of 0.714 ns with the
lane clocks at 1.0 GHz as before. It replaces release 1.9, the grade's
first layout, whose macros were clocked so far ahead of its registers
that core_clk spread over 91.1 ps at SS once their clock pins count among
the sinks, against the limit of 80 ps. It drops into the place of D0, C0 or the
1.25 GHz grade, and the integrator changes the clock alone (frp Integration
Notes, section "1.4 GHz Grade of D0"). Its sign-off configuration freezes
D0's pins, pin order and outline against D0's final DEF and holds the grade
to D0's targets at 0.714 ns with at most 51.2 mW on the workload. IDENT
reads 64'h4652_5000_0006_1900 (base 8'h19, metal 8'h00). The grade is built
in `build/frp_d0_1g4` (`make d0-1g4-gds`, every stage also as `make
d0-1g4-STAGE`) from D0's patched sources with `eco/d0h_rtl.patch` and
`eco/d0h_tb.patch`. Every path class met 0.714 ns at the tree stage with
the 1.25 GHz grade's settings (run d0h-start), so the RTL is D0's. Its
settings in `flow/frp_d0_1g4.mk` differ from the 1.25 GHz grade's in five
places, each with the run that measured it. The bank clock gates hang on a
buffer of their own two tree levels up, with a BUFx2 ahead of it, so that
the macros are clocked 35 to 45 ps ahead of the register mean at SS and
core_clk spreads over 65.7 ps with them. That lead cost 582 hold buffers,
against 664 under the builder's tree and 436 with the macros 61 to 71 ps
ahead in release 1.9 (runs d0h-2 to d0h-5 and d0h-8). Every ECO round
reads the constraints on the extracted wires, and trace_ready's fanout is
kept out of the shift round's hold repair, whose padding had made the
first layout miss setup at SS by 23.9 ps (runs d0h-1, d0h-6 and d0h-7).
The grade draws 47.51 mW and meets setup at SS by 14.5 ps, on
trace_ready's port budget.

The 1.25 GHz grade of D0 (release 1.8) is D0's function, outline, pins and
spare islands, laid out anew for a core_clk period of 0.8 ns with the lane
clocks at 1.0 GHz as before. It drops into D0's or C0's place. Its
sign-off configuration freezes D0's pins, pin order and outline against D0's final DEF, and holds
the grade to D0's targets at 0.8 ns with at most 51.2 mW on the workload,
which is what release 1.1 draws at 1.125 GHz. IDENT reads
64'h4652_5000_0006_1800 (base 8'h18, metal 8'h00). The grade is built in
`build/frp_d0_1g25` (`make d0-1g25-gds`, every stage also as `make
d0-1g25-STAGE`) from D0's patched sources with `eco/d0g_rtl.patch` and
`eco/d0g_tb.patch`. Its settings in `flow/frp_d0_1g25.mk` are D0's, with
FRP_CORE_PERIOD at 800 ps, and an ECO hold margin of 5 ps with a hold round
at FF that reads the constraints on the extracted wires, as the sign-off
command does (runs d0g-2 and d0g-3). Every path class met 0.8 ns at the
tree stage of the first run with D0's settings (run d0g-start), so the
grade needs no RTL, placement or tree change. It draws 46.68 mW and meets
setup at SS by 41.2 ps, and its core_clk insertion is 295.2 ps at SS,
54.8 ps below the limit, through a tree one level shallower than D0's
(`runs/d0-insertion.txt`).

D0 (release 1.7) is C0's function, outline, pins and spare islands, laid out
anew to draw 45.50 mW on the workload against C0's 47.96 mW and the goal of
46.2 mW (run d0-1). Its LEF equals C0's byte for byte, and IDENT reads
64'h4652_5000_0006_1700. The saving comes from three places. The tree
builder's skew bound is 40 ps, half the limit, where C0's 15 ps doubled the
tree buffers in the fuller core, so D0's final layout holds 843 tree buffers
against C0's 1,843 (run d0-a7). The VC drop counts and the protocol error
and link abort counters load only when a count is pending, so synthesis puts
them behind clock gates, and each deskew queue entry loads through an RTL
clock gate of its own. D0 is built in `build/frp_d0` (`make d0-gds`, every
stage also as `make d0-STAGE`) from C0's patched sources and
`eco/d0_rtl.patch`, with its settings in `flow/frp_d0.mk`.

Every release from 1.0 to 1.8 stays buildable with its recorded final DEF
and GDS, and `make signoff` rebuilds and signs off all ten builds. Release
1.9 is built from commit 9bea447.

## Targets and results

The following table holds the specification's targets against the 1.4 GHz
grade (configuration frp-d0-1g4, run d0h-8, whose layout d release 1.10
takes, figures of the record run at commit cb280c8 and of run
release-1.10), the 1.25 GHz grade (configuration frp-d0-1g25, run d0g-3,
release 1.8) and D0 (release 1.7, configuration frp-d0, run d0-1 and run
release-1.7, layout of commit 2eb1616, figures 7871269, with its setup
slack from its record run at commit cb280c8 under the lane FIFO pointer
bounds). Every figure comes from the sign-off command's report, or from
the project's own checks where the row says so. The clock rows are taken
on the sign-off command's extraction of each build, and the core_clk row,
from run release-1.10, counts every sink: the registers and the 16 macro
clock pins.
Where a limit follows the period, the grades' come in brackets.

| Target | Limit | 1.4 GHz grade of D0 (release 1.10) | 1.25 GHz grade of D0 (release 1.8) | D0 (release 1.7) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS under the release bars (30 checks, frozen 3 of 3, goals 6 of 6, record 26 of 26; run release-1.10) | SIGNOFF PASS under the release bars (30 checks, frozen 3 of 3, goals 6 of 6, record 26 of 26; run release-1.8) | SIGNOFF PASS under the release bars (30 checks, frozen 3 of 3, goals 6 of 6, record 26 of 26) |
| core_clk period | 0.8889 ns (0.8 ns, 0.714 ns) | 0.714 ns | 0.8 ns | 0.8889 ns |
| Pins, pin order, outline | D0 C0's; the grades D0's | D0's: 0, 0, 0 changes against D0's final DEF (frozen check); LEF equal to D0's byte for byte; pins equal to `flow/c0_pins.txt` | D0's: 0, 0, 0 changes against D0's final DEF (frozen check); LEF equal to D0's byte for byte; pins equal to `flow/c0_pins.txt` | C0's: 0, 0, 0 changes against C0's final DEF (frozen check); LEF equal to C0's byte for byte; pins equal to `flow/c0_pins.txt` |
| Power on the workload | 46.2 mW (D0), 51.2 mW (the grades) | 47.51 mW (macros 31.22 mW, estimate); spare cells 0.000 mW; limit 51.2 mW | 46.68 mW (macros 31.18 mW, estimate); spare cells 0.000 mW; limit 51.2 mW | 45.50 mW (macros 31.14 mW, estimate); spare cells 0.000 mW; goal 46.2 mW |
| Power outside the macros | D0 25% below release 1.1's; reported | 16.30 mW, 18.8% below 20.07 mW | 15.51 mW, 22.7% below 20.07 mW | 14.36 mW, 28.5% below 20.07 mW |
| Throughput, lanes at the core period | 1000 flits per 1000 core cycles | 1000 | 1000 | 1000 |
| No loss at the full link rate | 1000 flits per 1000 link cycles | 1000 | 1000 | 1000 |
| Trigger after the last flit leaves the lane FIFOs | 16 core cycles | 13.93; 103.24 behind a full reader backlog | 14; 103.22 behind a full reader backlog | 13.99; 103.21 behind a full reader backlog |
| Shortest trigger pulse at the pins | 2 core cycles | 2 (1,428 ps) | 2 (1,600 ps) | 2 (1,777.8 ps) |
| Die area | 17,400 um2; D0 and the grades 15,200 um2 | 15,196 um2, D0's outline | 15,196 um2, D0's outline | 15,196 um2, C0's outline |
| Setup slack, func, SS / TT / FF | 0 ps | +14.5 / +92.2 / +130.5 ps, TNS 0 | +41.2 / +143.4 / +198.0 ps, TNS 0 | +84.3 / +173.8 / +202.5 ps, TNS 0; SS and TT on a lane FIFO write pointer against its 350 ps bound, +91.0 ps at SS on core_clk paths |
| Hold slack, func, SS / TT / FF | 0 ps | +28.7 / +17.3 / +10.2 ps | +29.2 / +17.9 / +10.1 ps | +18.7 / +16.6 / +8.5 ps |
| Setup and hold slack, shift | 0 ps | setup +5685 ps at SS, hold +10.2 ps at FF | setup +5631 ps at SS, hold +10.1 ps at FF | setup +5619 ps at SS, hold +5.1 ps at SS |
| core_clk skew and insertion at SS, on the sign-off extraction | 80 ps, 350 ps | 65.7 ps, 311.7 ps (FF 40.8, 184.9); macros 34.6 to 45.2 ps ahead of the register mean; own clock report | 51.8 ps, 295.2 ps (FF 34.0, 176.6); own clock report | 41.2 ps, 325.3 ps (FF 26.2, 193.6); own clock report |
| rx clock insertion, spread at one lane, SS, on the sign-off extraction | 120 ps, 25 ps | 107.3 ps, 4.5 ps at most; own clock report | 106.6 ps, 3.7 ps at most; own clock report | 105.4 ps, 3.9 ps at most; own clock report |
| Lane data-to-clock offset at SS and FF | ±60 ps | SS -25.0 to +27.7 ps, FF -17.3 to +7.6 ps; own lane offset | SS -25.2 to +28.2 ps, FF -16.7 to +5.8 ps; own lane offset | SS -23.4 to +27.9 ps, FF -16.1 to +6.9 ps; own lane offset |
| Port registers from the mean arrival, core_clk / rx / scan_clk | 44.4 (40, 35.7), 50, 500 ps | 13.8 / 1.3 / 27.8 ps at SS | 15.3 / 1.7 / 41.1 ps at SS | 16.6 / 1.3 / 26.1 ps at SS |
| SLVT share of cells | 28% | 2.56% (1,314 of 51,342 cells; 2.17% of the power outside the macros); own cell report | 2.15% (1,120 of 52,039 cells); own cell report | 1.85% (943 of 50,876 cells); own cell report |
| Utilization at the floorplan (netlist, macros and spares) | 55% to 57% of the frozen core; D0 and the grades about 64.5% | 64.30% of D0's core with the spares (63.32% netlist and macros, 0.98% spares); 77.4% after routing | 64.24% of D0's core with the spares (63.26% netlist and macros, 0.98% spares); 77.6% after routing | 64.24% of C0's core with the spares (63.26% netlist and macros, 0.98% spares; own window 63% to 66%); 77.2% after routing |
| Static IR drop per rail | 12.6 mV, 2% of 0.63 V | 11.0 mV (1.75%) | 11.0 mV (1.75%) | 10.93 mV (1.73%) |
| Registers, and behind clock gates | 15,016 as release 1.1 | 15,017 as D0, 152 spare flops apart; 3,815 behind 408 inferred gates, 8,316 behind the RTL's 164, 2,886 free-running (`runs/d0-1g4-register-groups.txt`) | 15,017 as D0, 152 spare flops apart; 3,815 behind 408 inferred gates, 8,316 behind the RTL's 164, 2,886 free-running (`runs/d0-1g25-register-groups.txt`) | 15,017 as C0, 152 spare flops apart; 3,815 behind 408 inferred gates, 8,316 behind the RTL's 164, 2,886 free-running (`runs/d0-register-groups.txt`) |
| Hold buffers | reported | 582, 70 on shift paths only, 141 at the macro pins (run d0h-8) | 1,187, 93 on shift paths only (run d0g-1 gives the causes) | 659, 30 on shift paths only |
| Clock tree buffers in the final layout, core_clk's in brackets | reported | 1,039 (989) | 1,034 (991) | 843 (800) |
| Signal layers | M1 to M7 | none above M7 | none above M7 | none above M7 |
| Router violations, DRC, LVS | 0 | 0; 0 judged markers in 139 of 160 windows over 17 draws, every window less than half over the macros among them (`runs/d0h-drc-windows.txt`); pass | 0; 0 judged markers in 142 of 160 windows over 29 draws, every window less than half over the macros among them (`runs/d0g-drc-windows.txt`); pass | 0; 0 judged markers in 143 of 160 windows over 15 draws, every window less than half over the macros among them; pass |
| Coverage of lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants caught, all and control | 85%, 70% | 96.7%, 100% | 96.7%, 100% | 96.7%, 100% |
| Placed netlist equal to the RTL | proved | proved (make d0-1g4-equivalence, CI), and the grade's netlist to D0's RTL (make d0-1g4-rtl-equivalence, CI) | proved (make d0-1g25-equivalence, CI), and the grade's netlist to D0's RTL (make d0-1g25-rtl-equivalence, CI) | proved (make d0-equivalence, CI), and D0's netlist to C0's RTL (make d0-rtl-equivalence, CI) |
| Scan shift and capture, four-state reset | pass | pass through all 20 chains; own checks | pass through all 20 chains; own checks | pass through all 20 chains, gated queue entries among them; own checks |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, offset report | build/frp_d0_1g4/views with the spare island table; every arc of the six Liberty views within 0.79 ps of flat timing; LEF equal to D0's | build/frp_d0_1g25/views with the spare island table; every arc of the six Liberty views within 0.72 ps of flat timing; LEF equal to D0's | build/frp_d0/views with the spare island table; every arc of the six Liberty views within 0.74 ps of flat timing; LEF equal to C0's |

The tree buffers are those of the five clock trees in the final layout,
counted by `make leaf-histogram STAGE=final`. The 1.4 GHz grade's count
holds the bank gates' own buffer and the BUFx2 ahead of it. Routing and its repair add or remove no
tree buffer.

## Power

The power outside the macros is given by unit in the following table, in
mW, split by `scripts/power_breakdown.py` from the sign-off command's
instance table: the 1.4 GHz grade from its record run of run d0h-8's layout
(`runs/d0h-power.txt`), the 1.25 GHz grade from run d0g-3
(`runs/d0g-power.txt`) and D0 from run d0-1 (`runs/d0-power.txt`). Each
table holds the Liberty power of the cells, and the sign-off figure adds
2.5 mW for each macro. Release 1.1 draws 20.07 mW here (frp Release
History).

| Unit | 1.4 GHz grade | 1.25 GHz grade | D0 (release 1.7) |
|---|---|---|---|
| Lane receivers | 2.343 | 2.330 | 2.299 |
| Align | 1.254 | 1.245 | 1.160 |
| VC tracker | 1.264 | 1.115 | 1.000 |
| Reader | 1.117 | 1.089 | 1.128 |
| Decoder | 0.217 | 0.201 | 0.183 |
| Filters | 1.455 | 1.435 | 1.391 |
| Trace packer | 1.351 | 1.207 | 1.109 |
| Completion queue | 0.890 | 0.797 | 0.723 |
| Buffer banks | 0.809 | 0.632 | 0.731 |
| Configuration and other logic | 0.671 | 0.623 | 0.566 |
| Clock network, gates included | 4.764 | 4.333 | 3.806 |
| Hold buffers | 0.163 | 0.503 | 0.264 |
| Spare cells | 0.000 | 0.000 | 0.000 |
| Total outside the macros | 16.298 | 15.510 | 14.360 |

The following table gives the same power by kind of cell, in mW, from the
same runs.

| Kind | 1.4 GHz grade | 1.25 GHz grade | D0 (release 1.7) |
|---|---|---|---|
| Clock tree buffers, final layout | 4.285 (1,039 cells) | 3.889 (1,034 cells) | 3.359 (843 cells) |
| Clock muxes and buffers ahead of them | 0.019 | 0.022 | 0.018 |
| Clock gates, RTL | 0.121 (164) | 0.106 (164) | 0.103 (164) |
| Clock gates, inferred | 0.340 (408) | 0.315 (408) | 0.325 (408) |
| Free-running registers, core_clk | 3.415 (1,658) | 3.095 (1,658) | 2.857 (1,658) |
| Free-running registers, lane clocks | 1.758 (1,228) | 1.756 (1,228) | 1.751 (1,228) |
| Registers behind RTL gates | 1.193 (8,316) | 1.185 (8,316) | 1.174 (8,316) |
| Registers behind inferred gates | 1.440 (3,815) | 1.363 (3,815) | 1.319 (3,815) |
| Combinational logic and data buffers | 3.565 | 3.274 | 3.188 |
| Hold buffers | 0.163 (582) | 0.503 (1,187) | 0.264 (659) |
| Spare cells | 0.000 | 0.000 | 0.000 |
| Total | 16.299 | 15.508 | 14.358 |

SLVT cells are 2.56% of the 1.4 GHz grade's cells and draw 2.17% of its
power outside the macros, against 2.15% and 2.40% in the 1.25 GHz grade and
1.85% and 0.95% in D0. The buffer banks rise from 0.632 to 0.809 mW against
the 1.25 GHz grade, all of it in switching (0.596 to 0.771 mW), which was
not traced further. The two tables' totals differ by 1 uW in rounding.

## Status

Closed: the specification, the protocol models, the RTL at full size, the
testbench with its twelve runs, the constraints of both modes, synthesis,
floorplan on the frozen outline, power grid, scan insertion and placement,
clock trees with the scan chains reordered by clock leaf, routing, the ECO
rounds in both modes, the GDS, the hand-off views, and releases 1.0 to 1.8
with the trial metal-only changes on base B0 and on C0. The 1.4 GHz grade
of D0 is signed off as release 1.10: SIGNOFF PASS under the release bars in
the `make signoff` run that rebuilt all ten builds, with every other
configuration passing and every own check passing in the same run
(run release-1.10). Release 1.10 replaces release 1.9, the grade's first
layout, whose core_clk spread over 91.1 ps at SS with the macros' clock
pins counted. Sign-off holds the lane FIFO pointers to 350 ps and names
the deskew queue entries as the FIFO words' only destination in every
configuration.

The project's own checks (lane offset, skew and insertion delay over every
clock sink, the macros' clock pins among them, on each build's sign-off
extraction, SLVT share and utilization, hold buffers by
class, floorplan and scan structure on the final layout, scan shift, scan
capture, the four-state reset check and the check of the views) run on all
ten released layouts, and each check was seen to fail on a bad input. The
revision's, the base's and B1's LEFs are compared with release 1.1's, D0's
with C0's and both grades' with D0's, the pins of C0, D0 and the grades
with C0's pin table, the spare reports of B0, C0, D0 and the grades check
their ties and IDENT pairs, and B1's its spares used and left against the
base's cells. `make path-classes` gives each path class's worst setup path
with its logic depth, wire share and clock arrivals, and `make
insertion-table` the core_clk insertion of every D0 layout and the grades'
by stage.

CI runs the sign-off command's lock, design, bench, coverage and mutants
checks for release 1.0, its lock, design, bench and mutants checks on the
patched copy and its lock, design and bench checks on release 1.2's grade,
the revision, the base, B1, C0 and D0, the flow to placement of release 1.0,
release 1.2's grade, the revision, the base, C0 and D0 with their checks,
early sign-off on the six placed layouts, the equivalence proofs of the six
placed netlists, of the ECO netlist and of D0's netlist against C0's RTL,
the error counter bench with its selftest, the peak memory measurement's
selftest, B1's bench on B0's RTL (which must fail), the check of B1's
change list against its generator on B0's layout, the metal-only stage's
selftest and the GDS layer comparison's selftest. Each of D0's two grades
adds a group of eight steps: its lock, design and bench checks, its flow
to placement with its checks, early sign-off, and the proofs of its placed
netlist and of its netlist against D0's RTL. For release 1.10 CI ran
these 69 steps in nine groups over two lanes (`build/ci` keeps each step's
log) and passed all 69 in 21 min 12 s on a clean clone of commit b75bf69,
alone on the machine (`.ci/run`, exit 0). On commit 8a9c1bc, beside the
own checks of the release rebuild, the same steps passed in 20 min 9 s.

`make signoff` on a fresh clone of commit 41c2908 rebuilt the ten released
layouts in 10 min, two at a time, with every final DEF and GDS equal to
those recorded for releases 1.0 to 1.8 and to run d0h-8's layout d. The
ten sign-off runs, two at a time as the measured peaks allow, all gave
SIGNOFF PASS in the next 1 h 8 min, the 1.4 GHz grade's under the release
bars, with peaks of 16.28 to 20.89 GB (`runs/signoff-memory.txt`); two DRC
draws of the grade ran beside the first two of them. Every own check then
passed on the ten layouts, and the insertion table was made again from
them and the kept rows, so the target ended with exit 0 after 2 h 17 min
(run release-1.10).
`signoff/pending` holds no row, since nothing fails.

Flat timing across a hierarchy does not apply, because `frp` is one flat
level.

**RTL freeze.** From commit 721c887 on, the RTL, the outline and the pin
placement are frozen: die 108.486 x 160.380 um (17,399 um2), core 104.166 x
156.060 um (16,256 um2), pins as `flow/pins.tcl` places them for release
1.0. Release 1.2's grade and the revision place the same pins from a table
of release 1.1's pin shapes (`flow/frozen_pins.txt`), and their sign-off
configurations hold them to release 1.1's final DEF. ECO 1 and every later
build take a patched copy of the RTL; rtl/ is unchanged.

Open, and not judged by the sign-off command (the items that concern
releases 1.2 to 1.6 alone are listed in the frp Release History):

* A held pulse of two core cycles lasts 1,600 ps in both 1.25 GHz grades,
  release 1.2 and D0's, and 1,428 ps in the 1.4 GHz grade. The
  cross-trigger matrix must take its half-rate clock from the grade's
  core_clk, or it misses pulses (design review G1). No run models the
  matrix.
* IDENT reads 16'h0100 in releases 1.0 to 1.3, so software cannot tell
  them apart; base B0 reads 16'h1400, B1 16'h1401, C0 16'h1600, D0
  16'h1700 and D0's grades 16'h1800 and 16'h1900.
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
* C0's final layout holds 1,843 clock tree buffers (1,783 on core_clk)
  against B0's 961 (902) for the same sinks, the counts of the tree
  builder's report too, and 886 hold buffers against 613 (design review
  A7). The cause is the tree builder's skew bound of 15 ps in C0's fuller
  core: with the bound at 40 ps and nothing else changed, C0's netlist
  builds 938 tree buffers by the builder's report and needs 566 hold
  buffers in its final layout (run d0-a7). C0's released layout stays as it
  is; D0 and its grade take the bound of 40 ps. How the builder sets its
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
* `make signoff` needs the machine to itself and took 2 h 17 min on it
  (run release-1.10): SIGNOFF_PARALLEL counts only its own sign-off runs,
  from the peaks in `runs/signoff-memory.txt`, so other work beside them
  can take the memory that they need, as it did to B1's run in release
  1.8's rebuild. Peaks move from run to run: frp's rose from 17.09 to
  20.89 GB on the same layout, and two runs of 20.89 GB with the 4 GB
  reserve leave 1.4 GB of the machine's 47.2 GB. The own checks run one
  build after another and took 58 min of it, 20 min of them beside CI.
* D0's shift hold slack is +5.1 ps at SS. The ECOs of every build but the
  grade read the constraints before the extraction, so the shift mode's
  tester budget takes another reference register there than at sign-off,
  and such thin ends may go unrepaired (design review F3). The 1.25 GHz
  grade adds a hold round at FF that reads them after it, and the 1.4 GHz
  grade reads them after it in every round. The released layouts are left
  as they are.
* In every build the ECO's shift round repairs hold with the functional
  setup out of view, and the rounds after it time FF alone, so its padding
  can break functional setup at SS unseen by the flow (design review H1
  and H3). The 1.4 GHz grade keeps trace_ready's fanout out of that round;
  the other released layouts pass sign-off as they are. The repair goes on
  to about 10 ps past its margin, which no setting bounds.
* The 1.25 GHz grade needs 1,187 hold buffers against D0's 659 on nearly
  the same netlist, 0.503 mW of its power: its shorter register tree puts
  the macros' clock 3.6 ps after the registers that drive them (design
  review F2). Its released layout is left as it is. The 1.4 GHz grade
  clocks the macros 35 to 45 ps ahead of the register mean at SS and needs
  582, 141 of them at the macro pins. Release 1.9's lead of 61 to 71 ps
  needed 436, but spread core_clk over 91.1 ps with the macros counted
  (design review H2, run d0h-8). Runs d0h-3 and d0h-4 of that search used
  versions of the tree stage that were not committed, so only their records
  and insertion rows remain.
* The 1.25 GHz grade's core_clk insertion is 295.2 ps at SS, 54.8 ps below the
  limit, because the tree builder made a tree one level shallower than
  D0's with the same settings. A netlist that built D0's depth again would
  leave about 25 ps, an estimate (`runs/d0-insertion.txt`).
* The grades' power, 46.68 and 47.51 mW against D0's 45.50 mW at clocks
  11% and 24% faster, rests on the macros' typical-only view (design
  review F4 and H5). The 1.4 GHz grade keeps 3.7 mW below the limit.
* The lane FIFO pointers' bound of 350 ps is read by sign-off and by the
  hand-off views, not by the layout flow, whose constraints keep one core
  period on the pointers. With the bound in the flow's constraints,
  synthesis made other netlists and every release layout changed, so a new
  layout is held to it at sign-off alone. At 0.8889 ns the bound leaves
  no spare FIFO entry; one would need the two crossings within 0.44 ns
  together, which no single pair of bounds gives every release
  layout (frp Block Specification, section "Sizes and Margins").
* The locked limit max_delay_ns of each configuration is one core period,
  which at 0.8889 ns would allow a pointer bound under which a word is
  lost. The constraints hold the pointers to 350 ps, well inside it.
* `runs/d0-insertion.txt` is made again by `make insertion-table` from the
  release layouts in build/ and from `runs/d0-insertion-kept.tsv`, which
  holds the figures of runs no longer on disk as they were measured; those
  figures can only be checked for form, not measured again. Run d0h-1's
  final layout was rebuilt over before it was measured, so its row holds
  the tree stage alone. The path class report's selftest faults its text
  reading alone.
* Design review IDs R4 to R17 are used twice, by the plan's findings and by
  the later release tables; no document refers to them by ID outside the
  design review.
* C0's utilization window at the floorplan (63% to 66%) is the project's
  own, set from the outline that the die area goal allows; the
  specification's 55% to 57% holds for the slice's outline.
* The power breakdowns (`scripts/power_breakdown.py`) give the Liberty
  power of the cells and macros, and their header gives the sign-off
  figure beside it, which adds 2.5 mW for each macro, and fails when the
  two disagree. `runs/b1-power.txt` and `runs/lp-start-power.txt` keep
  their old headers, because the runs they came from are no longer on
  disk.
* The sign-off DRC drew 139 of the 1.4 GHz grade's 160 windows over 17
  draws with no judged marker (`runs/d0h-drc-windows.txt`), every window
  less than half over the macros among them. The 21 never drawn lie 71% to
  89% over the macro column, and their parts outside the macros are not
  checked by the deck.
* The sign-off DRC drew 142 of the 1.25 GHz grade's 160 windows over 29
  draws with no judged marker (`runs/d0g-drc-windows.txt`), every window less than
  half over the macros among them. The 18 never drawn lie 71% to 89% over
  the macro column, and draws took windows with as little as 10.6% outside
  the macros, so they were missed by chance; their parts outside the
  macros (10.0 to 27.2 um2 each) are not checked by the deck.
* The sign-off DRC drew 143 of D0's 160 windows over 15 draws with no
  judged marker (`runs/d0-drc-windows.txt`), every window less than half
  over the macros among them. The 17 never drawn lie 71% to 89% over the
  macro column. A draw on D0 took c3r9, with 10.6% of it outside the
  macros, so these 17 were missed by chance, and their parts outside the
  macros (10.0 to 27.2 um2 each, the hold channels and the column's edges)
  are not checked by the deck.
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

Targets of D0's 1.4 GHz grade: `make d0-1g4-gds` (into `build/frp_d0_1g4`;
every flow stage also as `make d0-1g4-STAGE`), `make d0-1g4-signoff` (its
full sign-off on `signoff/frp_d0_1g4.toml`) and `make d0-1g4-ci-signoff`,
`make d0-1g4-own-checks`, `make d0-1g4-pin-check`, `make d0-1g4-lef-check`
(the grade's LEF against D0's), `make d0-1g4-spare-report` with `make
d0-1g4-spare-report-selftest`, `make d0-1g4-register-groups`, `make
d0-1g4-hold-buffers`, `make d0-1g4-rtl-equivalence` (the grade's netlist
against D0's RTL) with `make d0-1g4-package-check`, `make d0-1g4-picture`
and `make d0-1g4-handoff-notes`.

Targets of D0's 1.25 GHz grade: `make d0-1g25-gds` (the grade of D0,
into `build/frp_d0_1g25`; every flow stage also as `make d0-1g25-STAGE`),
`make d0-1g25-signoff` (its full sign-off on `signoff/frp_d0_1g25.toml`)
and `make d0-1g25-ci-signoff`, `make d0-1g25-own-checks`, `make
d0-1g25-pin-check`, `make d0-1g25-lef-check` (the grade's LEF against
D0's), `make d0-1g25-spare-report` with `make
d0-1g25-spare-report-selftest`, `make d0-1g25-register-groups`, `make
d0-1g25-hold-buffers`, `make d0-1g25-rtl-equivalence` (the grade's netlist
against D0's RTL) with `make d0-1g25-package-check`, `make
d0-1g25-picture` and `make d0-1g25-handoff-notes`. `make path-classes` (with
BUILD, GRADE_SETTINGS and CLOCK_SIGNOFF of a build) and `make
insertion-table` give the path class report and the insertion table, each
with a selftest.

Other targets: `make synth`, `make place`, `make bench` (the testbench in
the simulator), `make model` (the protocol models, outside CI), `make gds`
(release 1.0), `make eco1-gds` (ECO 1 on the release 1.0 database, into
`build/frp_eco1`), `make grade-gds` (release 1.2's 1.25 GHz grade, into
`build/frp_1g25`; every flow stage also as `make grade-STAGE`), `make
lp-gds` (the low-power revision, into `build/frp_lp`; every flow stage also
as `make lp-STAGE`), `make eco1-bench`, `make grade-bench`, `make lp-bench`,
`make eco1-equivalence`, `make grade-equivalence` and `make lp-equivalence`,
`make check-views`, `make own-checks`, `make eco1-own-checks`, `make
grade-own-checks` and `make lp-own-checks`, `make lp-lef-check`, `make
lp-register-groups`, `make lp-gate-picture`, `make b0-gds` (base B0, into
`build/frp_b0`; every flow stage also as `make b0-STAGE`), `make
b0-own-checks`, `make b0-lef-check`, `make b0-spare-report` (the island
table, distances and IDENT pairs) with `make b0-spare-report-selftest`,
`make b0-spare-picture`, `make b1-gds` (B1, the metal-only change on B0's
final DEF, into `build/frp_b1`; its stages as `make b1-STAGE`), `make
b1-changes-check`, `make b1-own-checks`, `make b1-spare-report`, `make
b1-picture`, `make b1-lef-check`, `make b1-bench-selftest`, `make
b1-metal-eco-selftest`, `make layer-diff-selftest` (the GDS layer comparison
on faulty copies of B0's GDS), `make c0-gds` (C0, into `build/frp_c0`; every
flow stage also as `make c0-STAGE`), `make c0-own-checks`, `make
c0-pin-table` and `make c0-pin-check` (C0's pin table and the check of a
layout against it), `make c0-spare-report` with `make
c0-spare-report-selftest`, `make c0-spare-picture`, `make
c0-register-groups`, `make c0-handoff-notes`, `make c0-trial` (the trial
metal-only change on a copy of C0's routed layout, into
`build/frp_c0_trial`) with `make c0-trial-signoff`, `make
c0-trial-own-checks` and `make c0-trial-spare-selftest`, `make d0-gds` (D0,
into `build/frp_d0`; every flow stage also as `make d0-STAGE`), `make
d0-own-checks`, `make d0-pin-check`, `make d0-lef-check` (D0's LEF against
C0's), `make d0-spare-report` with `make d0-spare-report-selftest`, `make
d0-register-groups`, `make d0-hold-buffers`, `make d0-rtl-equivalence` (D0's
netlist against C0's RTL) with `make d0-package-check`, `make d0-picture`,
`make d0-handoff-notes`, `make d0-lane-trial` (the lane FIFO gates to the
clock trees, into `build/frp_d0_lane`), `make leaf-histogram` (a clock
tree's registers per leaf, and its buffers at the stage that STAGE names),
`make area-sources` and `make route-demand` (a layout's area by source at
every stage and its global route beside the macro column), `make drc-seeds`
and `make drc-windows` (more draws of the sign-off DRC and their windows),
`make b0-trial` (the trial metal-only change on a copy of B0's routed
layout, into `build/frp_b0_trial`) and `make b0-trial-signoff` (its sign-off
on `signoff/frp_b0_trial.toml`), `make error-counter-bench` with its
selftest, `make power-report` (power by unit and kind from a sign-off run)
and `make pin-table` (the pin table from release 1.1's layout).

`make signoff` rebuilds release 1.0, ECO 1, release 1.2's grade, the
revision, base B0, B1, C0, D0 and D0's two grades from an empty build
folder to the GDS, two layouts at a time. It then runs the sign-off command
on `signoff/frp.toml`, `signoff/frp_eco1.toml`, `signoff/frp_1g25.toml`,
`signoff/frp_lp.toml`, `signoff/frp_b0.toml`, `signoff/frp_b1.toml`,
`signoff/frp_c0.toml`, `signoff/frp_d0.toml`, `signoff/frp_d0_1g25.toml`
and `signoff/frp_d0_1g4.toml`, the last with `--release` (SIGNOFF_RELEASE
names the configurations held to the release bars), and then the own checks
on the ten layouts and the insertion table, with every log, each run's peak
memory and the final hashes in `build/signoff/logs`. The number of sign-off
runs side by side (SIGNOFF_PARALLEL) is the most that the largest peak of
`runs/signoff-memory.txt` and 4 GB reserved allow in the machine's memory,
at most 4; it is 2 on this machine's 47 GB, and nothing else may run beside
the rebuild. `SIGNOFF_FLAGS=--record`
writes `runs/signoff.csv` with the runs one at a time, and
`SIGNOFF_RECORD=NAME` records one configuration. `make views` builds B1's
hand-off views, `make c0-views` C0's, `make d0-views` D0's, `make
d0-1g25-views` the 1.25 GHz grade's and `make d0-1g4-views` the 1.4 GHz
grade's. Build results go to `build/`.

The project needs the installed `signoff` command, which is its sign-off, and
the tools listed with their versions in `tools/README.rst`, where every command
of the synthesis, place-and-route, simulation and equivalence tools stands.
It also needs the ASAP7 platform of the installed OpenROAD flow scripts
(`$FLOW_HOME`), Verilator, OpenROAD for pictures and rumur for the models.

## Documents

The documents in `doc/` are the frp Block Specification, with the grade of
release 1.2 in its section "The 1.25 GHz Grade", the revision in "The
Low-Power Revision", the base in "Base B0", B1 in "Metal Change B1", C0 in
"Compact Derivative C0", D0 in "Low-Power Revision D0" and D0's grades
in "1.25 GHz Grade of D0" and "1.4 GHz Grade of D0", the frp Interface, the
frp Integration Notes, the frp Design Review, the frp Protocol Models and
the frp Release History, which lists releases 1.0 to 1.10, describes
releases 1.0 to 1.7 with their targets, power and open items and names the
run records of each. The run records stand in `runs/`, one for each run, and the record
"Layout runs of frp" tables the layout runs.

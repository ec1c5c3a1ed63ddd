# frp: flit reassembly and header-decode probe

frp is one debug slice of a server processor's coherent mesh. It receives the
flits that a mesh stop mirrors over four 32-bit source-synchronous lanes,
reassembles the interleaved messages of 32 virtual channels, decodes each
message header into a 96-bit summary, matches messages against six
programmable filters, and sends 160-bit trace records and eight trigger lines
to the debug system. It is one flat block in ASAP7 with about 54,000 placed
cells and eight register-file macros, and its lane receivers sit on the west
edge. It comes in two grades of the same outline and pins: the slice at a
1.125 GHz core clock (releases 1.0 and 1.1) and the 1.25 GHz grade (release
1.2).

<img src="runs/frp_1g25_routed.png" alt="Routed layout of the 1.25 GHz grade, run 1g25-3" width="280">

The picture shows the routed layout of the 1.25 GHz grade, run 1g25-3, the
same layout as release 1.2: lanes at the west pins, the column of eight
macros, the filters east of it. Release 1.0's layout is in
`runs/frp_routed.png`, and release 1.1 adds ECO 1's 24 cells to it
(`runs/frp_eco1_cells.png`).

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
1.2, configuration frp-1g25, run release-1.2 from commit 0746466, with
releases 1.1 (frp-eco1, commit c50e08f) and 1.0 (frp, commit fd8672f)
beside it. Every figure comes from the sign-off command's report, or from
the project's own checks where the row says so. Where a limit follows the
period, the grade's comes first.

| Target | Limit | Release 1.2 (1.25 GHz) | Release 1.1 | Release 1.0 |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS under the release bars | SIGNOFF PASS under the release bars | SIGNOFF PASS |
| core_clk period | 0.8 ns (0.8889 ns) | 0.8 ns | 0.8889 ns | 0.8889 ns |
| Pins, pin order, outline against release 1.1 | unchanged | 0, 0, 0 changes (frozen check) | -- | -- |
| Throughput, lanes at the core period | 1000 flits per 1000 core cycles | 1000 | 1000 | 1000 |
| No loss at the full link rate | 1000 flits per 1000 link cycles | 1000 | 1000 | 1000 |
| Trigger after the last flit leaves the lane FIFOs | 16 core cycles | 14 at most; 103.22 behind a full reader backlog | 13.99; 103.21 | 13.99; 103.21 |
| Shortest trigger pulse at the pins | 2 core cycles | 2 (1,600 ps) | 2 (1,777.8 ps) | 1 |
| Die area | 17,400 um2 | 17,399 um2 (108.486 x 160.380 um) | 17,399 um2 | 17,399 um2 |
| Setup slack, func, SS / TT / FF | 0 ps | +51.6 / +152.9 / +200.7 ps, TNS 0 | +101.3 / +196.9 / +203.4 ps | +101.8 / +196.9 / +203.4 ps |
| Hold slack, func, SS / TT / FF | 0 ps | +26.1 / +17.0 / +9.7 ps | +22.1 / +14.9 / +9.7 ps | +22.1 / +14.9 / +9.4 ps |
| Setup and hold slack, shift | 0 ps | setup +5638 ps at SS, hold +9.7 ps at FF | +5599 ps, +9.7 ps | +5598 ps, +9.4 ps |
| core_clk skew and insertion at SS | 80 ps, 350 ps | 21.9 ps, 317.5 ps (FF 16.6, 190.2); own clock report | 29.1 ps, 308.2 ps | the same |
| rx clock insertion, spread at one lane, SS | 120 ps, 25 ps | 107.5 ps, 4.1 ps at most; own clock report | 108.7 ps, 4.4 ps | the same |
| Lane data-to-clock offset at SS and FF | ±60 ps | SS -24.5 to +27.2 ps, FF -15.9 to +6.8 ps; own lane offset | SS -25.3 to +26.1, FF -16.0 to +6.1 ps | the same |
| Port registers from the mean arrival, core_clk / rx / scan_clk | 40 (44.4), 50, 500 ps | 9.3 / 1.6 / 27.2 ps at SS | 6.4 / 1.5 / 24.3 ps | 6.4 / 1.5 / 24.3 ps |
| SLVT share of cells | 28% | 1.90% (1,033 of 54,398 cells); own cell report | 1.73% | 1.73% |
| Utilization at the floorplan (netlist and macros) | 55% to 57% of the frozen core | 56.14%; 68.6% of the core after routing | 56.04%; 67.3% | the same |
| Static IR drop per rail | 2% | 1.83% (12.81 mV) | 1.75% (12.22 mV) | 1.75% |
| Power on the workload | reported | 53.35 mW (macros 31.18 mW, estimate) | 51.21 mW | 51.19 mW |
| Hold buffers | reported | 1,286; own hold buffer report | 739 | 739 |
| Signal layers | M1 to M7 | none above M7 | the same | the same |
| Router violations, DRC, LVS | 0 | 0; 0 judged markers in 127 of 187 windows over 7 draws; pass | 0; 103 of 187 windows over 4 draws; pass | 0; 163 of 187 windows over 19 draws |
| Coverage of lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants caught, all and control | 85%, 70% | 96.7%, 100% | 96.7%, 100% | 96.7%, 100% |
| Placed netlist equal to the RTL | proved | proved (make grade-equivalence, CI) | ECO netlist proved | proved |
| Scan shift and capture, four-state reset | pass | pass through all 20 chains; own checks | pass | pass |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, offset report | build/frp_1g25/views; every arc of the six Liberty views within 0.78 ps of flat timing | build/frp_eco1/views | build/frp/views |

## Status

Closed: the specification, the protocol models, the RTL at full size, the
testbench with its twelve runs, the constraints of both modes, synthesis,
floorplan on the frozen outline, power grid, scan insertion and placement,
clock trees with the scan chains reordered by clock leaf, routing, the ECO
rounds in both modes, the GDS, the hand-off views, release 1.0, ECO 1 with
release 1.1, and the 1.25 GHz grade with release 1.2. The project's own
checks (lane offset, skew and insertion delay, SLVT share and utilization,
hold buffers by class, floorplan and scan structure on the final layout,
scan shift, scan capture, the four-state reset check and the check of the
views) run on all three layouts, each seen to fail on a bad input. CI runs
the sign-off command's lock, design, bench, coverage and mutants checks for
release 1.0, its lock, design, bench and mutants checks on the patched copy
and its lock, design and bench checks on the grade, the flow to placement
of release 1.0 and of the grade with their checks, early sign-off on both
placed layouts, and the equivalence proofs of both placed netlists and of
the ECO netlist. CI took 9 min 56 s on a clean clone of commit 5c9afe9
(18 steps passed), and 11 min 6 s on one of commit 0746466. `signoff/pending`
holds no row: nothing fails.

Flat timing across a hierarchy does not apply: `frp` is one flat level.

**RTL freeze.** From commit 721c887 on, the RTL, the outline and the pin
placement are frozen: die 108.486 x 160.380 um (17,399 um2), core 104.166 x
156.060 um (16,256 um2), pins as `flow/pins.tcl` places them for release
1.0. The grade places the same pins from a table of release 1.1's pin
shapes (`flow/frozen_pins.txt`), and its sign-off configuration holds them
to release 1.1's final DEF. ECO 1 and the grade take a patched copy of the
RTL; rtl/ is unchanged.

Open, and not judged by the sign-off command:

* A held pulse of two core cycles lasts 1,600 ps in the grade. The
  cross-trigger matrix must take its half-rate clock from the grade's
  core_clk, or it misses about one pulse in ten (design review G1). No run
  models the matrix.
* IDENT reads 16'h0100 in all three releases, so software cannot tell them
  apart; the chip's own identification must record the build.
* Five compare points of the sign-off rtl check (u_vc_tracker.abort_pending)
  rest on random cycles in every build: synthesis and the check build the
  count of open VCs as different adder trees, which its solver cannot
  relate. The equivalence check proves the whole netlist with no open point.
* One mutant survives the default draw: bit 25 of the protocol error
  counter, which needs 33,554,401 flits.
* The sign-off DRC deck drew 127 of the grade's 187 windows over seven
  draws, with no judged marker. Of the 60 never drawn, 38 lie over and
  beside the macro column.
* The grade holds 1,286 hold buffers, 740 of them on shift paths only,
  against 739 and 220 in release 1.0.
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
`make eco1-bench`, `make grade-bench`, `make eco1-equivalence` and
`make grade-equivalence`, `make views` (the hand-off views of the three
builds), `make check-views`, `make own-checks`, `make eco1-own-checks` and
`make grade-own-checks`, `make pin-table` (the grade's pin table from
release 1.1's layout), and `make signoff` (a rebuild from an empty build
folder of release 1.0, ECO 1 and the grade to the GDS, then the sign-off
command on `signoff/frp.toml`, `signoff/frp_eco1.toml` and
`signoff/frp_1g25.toml` and the own checks on the three layouts;
`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`). Build results go to
`build/`.

The project needs the installed `signoff` command, which is its sign-off, and
the tools listed with their versions in `tools/README.rst`, where every command
of the synthesis, place-and-route, simulation and equivalence tools stands.
It also needs the ASAP7 platform of the installed OpenROAD flow scripts
(`$FLOW_HOME`), Verilator, OpenROAD for pictures and rumur for the models.

## Documents

The specification (`doc/specification.rst`, with the grade in its section
"The 1.25 GHz Grade"), the interface (`doc/interface.rst`), the integration
notes (`doc/integration.rst`), the design review (`doc/design_review.rst`),
the protocol models (`doc/protocol_models.rst`), and the run records in
`runs/`, of which `runs/release-1.0.rst`, `runs/release-1.1.rst` and
`runs/release-1.2.rst` record the releases, `runs/eco-1.rst` the ECO and
`runs/1g25-start.rst` to `runs/1g25-3.rst` the grade's runs.

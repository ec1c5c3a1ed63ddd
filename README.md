# frp: flit reassembly and header-decode probe

frp is one debug slice of a server processor's coherent mesh. It receives the
flits that a mesh stop mirrors over four 32-bit source-synchronous lanes,
reassembles the interleaved messages of 32 virtual channels, decodes each
message header into a 96-bit summary, matches messages against six
programmable filters, and sends 160-bit trace records and eight trigger lines
to the debug system. It is one flat block in ASAP7 at a 1.125 GHz core clock,
with about 53,000 placed cells and eight register-file macros, and its lane
receivers sit on the west edge.

<img src="runs/frp_routed.png" alt="Routed layout of frp, run signoff-2" width="280">

The picture shows the routed layout of release 1.0 (commit fd8672f), the
same layout as run signoff-2: lanes at the west pins, the column of eight
macros, the filters east of it. Built from a fresh clone, release 1.0
ended in **SIGNOFF PASS** under the release bars, with every check of the
`signoff` command passed in the modes func and shift at every corner, and
the project's 18 own checks and selftests, the hand-off views and their
check among them, pass on the same build.

## Targets and results

The following table holds the specification's targets against the latest
measurement. Every figure comes from the release 1.0 build, commit
fd8672f, whose layout and figures equal those of run signoff-2 (49c81c2):
the sign-off command's report, or the project's own checks on the same
build where the row says so.

| Target | Limit | Measured (release 1.0, fd8672f) |
|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS under the release bars, 29 checks passed, lock and record compared |
| Throughput, lanes at the core period | 1000 flits per 1000 core cycles | 1000 |
| No loss at the full link rate | 1000 flits per 1000 link cycles | 1000 |
| Trigger after the last flit leaves the lane FIFOs | 16 core cycles | 13.99 at most (every length 1 to 5); 103.21 behind a full reader backlog, which the bound does not cover |
| Die area | 17,400 um2 | 17,399 um2 (108.486 x 160.380 um) |
| Setup slack, func, SS / TT / FF | 0 ps | +101.8 / +196.9 / +203.4 ps, TNS 0 |
| Hold slack, func, SS / TT / FF | 0 ps | +22.1 / +14.9 / +9.4 ps |
| Setup and hold slack, shift | 0 ps | setup +5598 ps at SS, hold +9.4 ps at FF |
| core_clk skew and insertion at SS | 80 ps, 350 ps | 29.1 ps, 308.2 ps (FF 19.4, 177.1); own clock report |
| rx clock insertion, spread at one lane, SS | 120 ps, 25 ps | 108.7 ps, 4.4 ps at most; own clock report |
| Lane data-to-clock offset at SS and FF | ±60 ps | SS -25.3 to +26.1 ps, FF -16.0 to +6.1 ps; own lane offset |
| Port registers from the mean arrival | 30 ps | port skew 24.3 ps |
| SLVT share of cells | 28% | 1.73%; own cell report |
| Utilization at the floorplan (netlist and macros) | 55% to 57% of the frozen core | 56.04%; 67.3% of the core after routing |
| Outline, height over width | about 1.5 | core 104.166 x 156.060 um = 1.498 |
| Static IR drop per rail | 2% | 1.75% (12.22 mV) |
| Power on the workload | reported | 51.19 mW (macros 31.14 mW) |
| Hold buffers | reported | 739, of which 220 on shift paths only; own hold buffer report |
| Signal layers | M1 to M7 | M2 to M7 used, none on M8 or M9 |
| Router violations, DRC, LVS | 0 | 0; 0 judged markers in 163 of 187 windows over 19 draws; pass |
| Coverage of lines and branches | 90% | 100% of lines, 100% of branches |
| Mutants caught, all and control | 85%, 70% | 96.7%, 100% |
| Placed netlist equal to the RTL | proved | proved by the equivalence check (make equivalence, CI) |
| Scan shift and capture, four-state reset | pass | pass on the final netlist, every scan_out known from reset; own checks |
| Hand-off views | GDS, LEF, Liberty with lane timing, netlist, SPEF, SDC, offset report | all built by make views; make check-views passes, lane arcs within 0.01 ps of flat timing at SS, TT and FF |

## Status

Closed: the specification, the protocol models, the RTL at full size, the
testbench with its twelve runs, the constraints of both modes, synthesis,
floorplan on the frozen outline, power grid, scan insertion and placement,
clock trees with the scan chains reordered by clock leaf, routing, the ECO
rounds in both modes, the GDS, the hand-off views, the full sign-off run
from a fresh clone under the release bars (SIGNOFF PASS, release 1.0) and
the project's own checks: lane offset, skew and insertion delay, SLVT
share and utilization, hold buffers by class, floorplan and scan structure
on the final layout, scan shift, scan capture, the four-state reset check
and the check of the views, each seen to fail on a bad input.
CI runs the sign-off command's lock, design, bench, coverage and mutants
checks, the flow to placement with its checks, early sign-off on the placed
layout and the equivalence proof. `signoff/pending` holds no row: nothing
fails.

Flat timing across a hierarchy does not apply: `frp` is one flat level.

**RTL freeze.** From commit 721c887 on, the RTL, the outline and the pin
placement are frozen: die 108.486 x 160.380 um (17,399 um2), core 104.166 x
156.060 um (16,256 um2), pins as `flow/pins.tcl` places them. The floorplan
takes the core as a fixed input. A later RTL change names in its commit the
report, review or failing test that calls for it; since the freeze the RTL
gained only assertions, and its netlist is unchanged.

Open, and not judged by the sign-off command:

* Five compare points of the sign-off rtl check (u_vc_tracker.abort_pending)
  rest on random cycles: synthesis and the check build the count of open
  VCs as different adder trees, which its solver cannot relate. The
  equivalence check proves the whole netlist with no open point.
* One mutant survives the default draw: bit 25 of the protocol error
  counter, which needs 33,554,401 flits.
* The sign-off DRC deck ran on 163 of the die's 187 windows over 19
  draws. Of the 24 windows never drawn, 22 lie on the macro column.
* About 520 hold buffers on functional paths remain, most at the macros'
  50 ps input hold and at ports with a minimum input delay of 0 (run
  record signoff-2).
* Macro timing and power are typical-only estimates (no slow or fast views).
* The core port and scan port arcs of the Liberty views are checked for
  presence only, not against flat timing, and one SPEF serves every corner.
* The scan_clock run changes scan_mode while the lane clocks run, so no run
  shows scan_mode stopping a lane clock.

## Use

The test command, which `.ci/run` calls on a clean checkout:

    make ci

Other targets: `make synth`, `make place`, `make bench` (the testbench in the
simulator), `make model` (the protocol models, outside CI), `make views`
(the hand-off views in `build/frp/views`), `make check-views`, `make signoff`
(a rebuild from an empty build folder to the GDS, then the sign-off command
and the own checks; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`).
Build results go to `build/`.

The project needs the installed `signoff` command, which is its sign-off, and
the tools listed with their versions in `tools/README.rst`, where every command
of the synthesis, place-and-route, simulation and equivalence tools stands.
It also needs the ASAP7 platform of the installed OpenROAD flow scripts
(`$FLOW_HOME`), Verilator, OpenROAD for pictures and rumur for the models.

## Documents

The specification (`doc/specification.rst`), the interface
(`doc/interface.rst`), the integration notes (`doc/integration.rst`), the
design review (`doc/design_review.rst`), the protocol models
(`doc/protocol_models.rst`), and the run records in `runs/`, of which
`runs/release-1.0.rst` records the release.

# frp: flit reassembly and header-decode probe

frp is one debug slice of a server processor's coherent mesh. It receives the
flits that a mesh stop mirrors over four 32-bit source-synchronous lanes,
reassembles the interleaved messages of 32 virtual channels, decodes each
message header into a 96-bit summary, matches messages against six
programmable filters, and sends 160-bit trace records and eight trigger lines
to the debug system. It is one flat block in ASAP7 at a 1.125 GHz core clock,
with about 51,000 placed cells and eight register-file macros, and its lane
receivers sit on the west edge.

<img src="runs/frp_routed.png" alt="Routed layout of frp, run signoff-1" width="280">

The picture shows the routed layout of run route-5, which run signoff-1
rebuilt from commit b11a71b: lanes at the west pins, the column of eight
macros, the filters east of it. Run signoff-1 ended in **SIGNOFF PASS**: every
check of the `signoff` command passed in the modes func and shift at every
corner, and the project's own checks pass on the same build.

## Targets and results

The following table holds the specification's targets against the latest
measurement, each with the run and commit that made it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | signoff-1, b11a71b |
| Throughput, lanes at the core period | 1000 flits per 1000 core cycles | 1000 | signoff-1 bench and goals, b11a71b |
| No loss at the full link rate | 1000 flits per 1000 link cycles | 1000 | signoff-1 bench and goals, b11a71b |
| Trigger after the last flit leaves the lane FIFOs | 16 core cycles | 13.99 at most (every length 1 to 5) | signoff-1 bench, b11a71b |
| Setup slack, func, SS / TT / FF | 0 ps | +112.2 / +210.1 / +214.7 ps, TNS 0 | signoff-1, b11a71b |
| Hold slack, func, SS / TT / FF | 0 ps | +18.9 / +12.0 / +6.3 ps | signoff-1, b11a71b |
| Setup and hold slack, shift | 0 ps | setup +5621 ps at SS, hold +6.3 ps at FF | signoff-1, b11a71b |
| core_clk skew and insertion at SS | 80 ps, 350 ps | 29.0 ps, 290.2 ps (FF 16.0, 170.7) | own clock report, eb7a397 on signoff-1 |
| rx clock insertion, spread at one lane, SS | 120 ps, 25 ps | 107.8 ps, 3.2 ps at most | own clock report, eb7a397 on signoff-1 |
| Lane data-to-clock offset at SS and FF | ±60 ps | SS -46.5 to +7.4 ps, FF -30.5 to -5.9 ps | own lane offset, eb7a397 on signoff-1 |
| Port registers from the mean arrival | 30 ps | port skew 17.3 ps | signoff-1 clocks, b11a71b |
| SLVT share of cells | 28% | 1.24% | own cell report, eb7a397 on signoff-1 |
| Utilization at the floorplan (netlist and macros) | 56% | 56.04%; 71.7% of the core after routing | check-floorplan, place-5, 7c21f1e; signoff-1 |
| Outline, height over width | about 1.5 | core 104.166 x 156.060 um = 1.498 | place-5, 7c21f1e |
| Static IR drop per rail | 2% | 1.75% (12.25 mV) | signoff-1 ir, b11a71b |
| Power on the workload | reported | 51.64 mW (macros 31.14 mW) | signoff-1 power, b11a71b |
| Signal layers | M1 to M7 | M2 to M7 used, none on M8 or M9 | signoff-1 routing, b11a71b |
| Router violations, DRC, LVS | 0 | 0, 0 judged, pass | signoff-1, b11a71b |
| Coverage of lines and branches | 90% | 99.5% of lines, 99.4% of branches | signoff-1 coverage, b11a71b |
| Mutants caught, all and control | 85%, 70% | 96.7%, 100% | signoff-1 mutants, b11a71b |
| Placed netlist equal to the RTL | proved | proved | make equivalence, CI |
| Scan shift and capture, four-state reset | pass | pass on the final netlist | own checks, eb7a397 on signoff-1 |

## Status

Closed: the specification, the protocol models, the RTL at full size, the
testbench with its twelve runs, the constraints of both modes, synthesis,
floorplan, power grid, scan insertion and placement, clock trees, routing,
the ECO rounds in both modes, the GDS, the full sign-off run (SIGNOFF PASS,
run signoff-1) and the project's own checks: lane offset, skew and insertion
delay, SLVT share and utilization, scan shift, scan capture and the
four-state reset check, each seen to fail on a bad input. CI runs the
sign-off command's lock, design, bench, coverage and mutants checks, the flow
to placement with its checks, early sign-off on the placed layout and the
equivalence proof. `signoff/pending` is not needed: nothing fails.

Flat timing across a hierarchy does not apply: `frp` is one flat level.

**RTL freeze.** From commit 721c887 on, the RTL, the outline and the pin
placement are frozen: die 108.486 x 160.380 um (17,399 um2), core 104.166 x
156.060 um (16,256 um2), pins as `flow/pins.tcl` places them. A later RTL
change names in its commit the report, review or failing test that calls for
it.

Open, and not judged by the sign-off command:

* About 7,400 hold buffers, 4,952 of them on scan inputs between chain
  neighbours on different branches of the core_clk tree; restitching the
  chains by tree leaf after the clock tree is planned.
* The sign-off DRC deck ran on 38 of the die's 187 windows.
* Macro timing and power are typical-only estimates (no slow or fast views).
* The equivalence proof leaves out-of-range reads of the 6-entry deskew
  queues and the 3-entry packer buffer as don't-care; five compare points of
  the sign-off rtl check rest on random cycles (u_vc_tracker.abort_pending).
* scan_out is unknown after reset on some chains, which end on unreset data
  flops; it is no control output.
* No run saturates a VC drop count (the branch coverage misses).
* One mutant survives the default draw: bit 25 of the protocol error
  counter, which needs 2^25 errors.

## Use

The test command, which `.ci/run` calls on a clean checkout:

    make ci

Other targets: `make synth`, `make place`, `make bench` (the testbench in the
simulator), `make model` (the protocol models, outside CI), `make signoff`.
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
(`doc/protocol_models.rst`), and the run records in `runs/`.

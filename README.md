# frp: flit reassembly and header-decode probe

frp is one debug slice of a server processor's coherent mesh. It receives the
flits that a mesh stop mirrors over four 32-bit source-synchronous lanes,
reassembles the interleaved messages of 32 virtual channels, decodes each
message header into a 96-bit summary, matches messages against six
programmable filters, and sends 160-bit trace records and eight trigger lines
to the debug system. It is one flat block in ASAP7 at a 1.125 GHz core clock,
with about 51,000 placed cells and eight register-file macros, and its lane
receivers sit on the west edge.

<img src="runs/frp_placed.png" alt="Placed layout of frp, run place-5" width="280">

The picture shows run place-5: lanes at the west pins, the column of eight
macros, the filters east of it. The block is **not signed off**: the layout
reaches placement, and clock trees, routing and the full sign-off run are not
done yet.

## Targets and results

The following table holds the specification's targets against the latest
measurement, each with the run and commit that made it. Timing before the
clock tree uses ideal clocks and estimated wires.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, lanes at the core period | 1000 flits per 1000 core cycles | 1000 | bench capacity, 378b72e |
| No loss at the full link rate | 1000 flits per 1000 link cycles | 1000 | bench workload, 378b72e |
| Trigger after the last flit leaves the lane FIFOs | 16 core cycles | 13.99 at most (every length 1 to 5) | bench trigger_latency, 378b72e |
| core_clk setup at SS, placed | 0 ps | +47.7 ps (+57.3 after global route) | place-5, 7c21f1e |
| rx_clk0 to rx_clk3 setup at SS, placed | 0 ps | +153.3 ps | place-5, 7c21f1e |
| Hold at FF | 0 ps | not run (no clock tree) | |
| core_clk skew and insertion | 80 ps, 350 ps | not run (no clock tree) | |
| rx clock insertion, spread at one lane | 120 ps, 25 ps | not run (no clock tree) | |
| Lane data-to-clock offset at SS and FF | ±60 ps | not run (needs extraction) | |
| SLVT share of cells | 28% | 1.8% | place-5, 7c21f1e |
| Utilization at the floorplan | 56% | 56.04% | place-5, 7c21f1e |
| Outline, height over width | about 1.5 | 156.060 / 104.166 um = 1.498 | place-5, 7c21f1e |
| Static IR drop per rail | 2% | not run | |
| Signal layers | M1 to M7 | M2 to M7 set, not routed | check-floorplan, 7c21f1e |
| Coverage of lines and branches | 90% | 99.5% of lines, 99.4% of branches | sign-off coverage, 378b72e |
| Mutants caught, all and control | 85%, 70% | 90%, 100% (27 of 30, 20 of 20) | sign-off mutants in CI, 2595f78 |
| Placed netlist equal to the RTL | proved | proved | make equivalence, 2595f78 |

## Status

Closed: the specification, the protocol models, the RTL at full size, the
testbench with its eleven runs, the constraints of both modes, synthesis,
floorplan, power grid, scan insertion and placement, the placement gate and
the floorplan check. CI runs the sign-off command's lock, design, bench and
mutants checks, the flow to placement with its checks, early sign-off on the
placed layout and the equivalence proof.

Open: clock trees, routing, GDS, the full sign-off run in both modes, the lane
offset report and the other own checks (skew and insertion, scan shift,
four-state reset). Every miss of a full sign-off run will be listed in
`signoff/pending`. The RTL and the outline are not frozen yet.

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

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

The picture shows the routed layout of release 1.0, the same layout as run
signoff-2: lanes at the west pins, the column of eight macros, the filters
east of it. Release 1.1 is that layout with ECO 1, whose 24 cells sit
beside the trigger registers at the east edge (`runs/frp_eco1_cells.png`).
Built from a fresh clone, release 1.1 ended in **SIGNOFF PASS** under the
release bars for its configuration frp-eco1, and release 1.0 (frp), rebuilt
in the same run, in **SIGNOFF PASS** too; the project's own checks pass on
both layouts.

## Release 1.1

Release 1.1 holds each trigger line for at least two core cycles, so that
the cross-trigger matrix, which samples the lines at half the core rate in
its low-power state, takes a sample within every pulse. The margin of that
sample is the matrix synchronizer's (see Status). trigger[i] is high in cycle c when
release 1.0 raises it in c or c-1, and the rising edge keeps its cycle
(specification, section "Held Pulses (Release 1.1)"). It is made as ECO 1
on the routed release 1.0 database: a scan hold register, a NOR2 and an
OR2 on each line, placed with every release cell locked and routed
incrementally (`eco/`, run record `runs/eco-1.rst`). The RTL and testbench
changes are patches in `eco/` that make applies to a copy under build/, so
rtl/ and tb/ stay those of release 1.0, and `make gds` still rebuilds release
1.0 with a final DEF byte-identical to that of run signoff-2.

## Targets and results

The following table holds the specification's targets against release
1.1, configuration frp-eco1, run release-1.1 from commit c50e08f, with
release 1.0 beside it. Every figure comes from the sign-off command's
report, or from the project's own checks where the row says so.

| Target | Limit | Release 1.1 (ECO 1) | Release 1.0 |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS under the release bars, 30 checks passed (lock, record 26 of 26, goals 8 of 8) | SIGNOFF PASS (release run of fd8672f) |
| ECO cells moved, removed, added | 0, 16, 64 | 0, 0, 24 (none resized) | -- |
| Nets rerouted | reported | 52 | -- |
| Shortest trigger pulse at the pins | 2 core cycles | 2 | 1 |
| Throughput, lanes at the core period | 1000 flits per 1000 core cycles | 1000 | 1000 |
| No loss at the full link rate | 1000 flits per 1000 link cycles | 1000 | 1000 |
| Trigger after the last flit leaves the lane FIFOs | 16 core cycles | 13.99 at most (rising edge); 103.21 behind a full reader backlog | 13.99; 103.21 |
| Die area | 17,400 um2 | 17,399 um2 (108.486 x 160.380 um) | 17,399 um2 |
| Setup slack, func, SS / TT / FF | 0 ps | +101.3 / +196.9 / +203.4 ps, TNS 0 | +101.8 / +196.9 / +203.4 ps |
| Hold slack, func, SS / TT / FF | 0 ps | +22.1 / +14.9 / +9.7 ps | +22.1 / +14.9 / +9.4 ps |
| Setup and hold slack, shift | 0 ps | setup +5599 ps at SS, hold +9.7 ps at FF | +5598 ps, +9.4 ps |
| Trigger output setup at SS, worst | 0 ps | +206.1 ps (ECO stage) | +217.8 ps |
| core_clk skew and insertion at SS | 80 ps, 350 ps | 29.1 ps, 308.2 ps (FF 19.4, 177.1); own clock report | the same |
| rx clock insertion, spread at one lane, SS | 120 ps, 25 ps | 108.7 ps, 4.4 ps at most; own clock report | the same |
| Lane data-to-clock offset at SS and FF | ±60 ps | SS -25.3 to +26.1 ps, FF -16.0 to +6.1 ps; own lane offset | the same |
| Port registers from the mean arrival, core_clk / rx / scan_clk | 44.4, 50, 500 ps | 6.4 / 1.5 / 24.3 ps at SS | 6.4 / 1.5 / 24.3 ps |
| SLVT share of cells | 28% | 1.73% (912 of 52,778 cells); own cell report | 1.73% |
| Utilization at the floorplan (netlist and macros) | 55% to 57% of the frozen core | 56.04% (release 1.0 floorplan); 67.3% of the core after routing | the same |
| Static IR drop per rail | 2% | 1.75% (12.22 mV) | 1.75% |
| Power on the workload | reported | 51.21 mW (macros 31.14 mW) | 51.19 mW |
| Hold buffers | reported | 739, none added by the ECO; own hold buffer report | 739 |
| Signal layers | M1 to M7 | M2 to M7 used, none on M8 or M9 | the same |
| Router violations, DRC, LVS | 0 | 0; 0 judged markers in 103 of 187 windows over 4 draws, the ECO's six among them; pass | 0; 163 of 187 windows over 19 draws |
| Coverage of lines and branches | 90% | 100% of lines, 100% of branches | 100%, 100% |
| Mutants caught, all and control | 85%, 70% | 96.7%, 100% | 96.7%, 100% |
| ECO netlist equal to the patched RTL | proved | proved by the equivalence check (make eco1-equivalence, CI) | placed netlist proved |
| Scan shift and capture, four-state reset | pass | pass on the ECO netlist through all 20 chains, the hold registers included, every trigger line and scan_out known from reset; own checks | pass |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, offset report | all built by make views into build/frp_eco1/views; every arc of the six Liberty views within 0.73 ps of flat timing | the same check, build/frp/views |

## Status

Closed: the specification, the protocol models, the RTL at full size, the
testbench with its twelve runs, the constraints of both modes, synthesis,
floorplan on the frozen outline, power grid, scan insertion and placement,
clock trees with the scan chains reordered by clock leaf, routing, the ECO
rounds in both modes, the GDS, the hand-off views, release 1.0, and ECO 1
with its own sign-off configuration and release 1.1. The project's own
checks (lane offset, skew and insertion delay, SLVT share and utilization,
hold buffers by class, floorplan and scan structure on the final layout,
scan shift, scan capture, the four-state reset check and the check of the
views) run on both layouts, each seen to fail on a bad input. CI runs the
sign-off command's lock, design, bench, coverage and mutants checks for
release 1.0, its lock, design, bench and mutants checks on the patched
copy, the flow to placement with its checks, early sign-off on the placed
layout, and the equivalence proofs of the placed netlist with the RTL and
of the ECO netlist with the patched RTL. `signoff/pending` holds no row:
nothing fails.

Flat timing across a hierarchy does not apply: `frp` is one flat level.

**RTL freeze.** From commit 721c887 on, the RTL, the outline and the pin
placement are frozen: die 108.486 x 160.380 um (17,399 um2), core 104.166 x
156.060 um (16,256 um2), pins as `flow/pins.tcl` places them. The floorplan
takes the core as a fixed input. Since the freeze the RTL gained only
assertions, and its netlist is unchanged; ECO 1 changes a patched copy.

Open, and not judged by the sign-off command:

* A pulse of two core cycles equals one period of the matrix clock at half
  rate, so the matrix sees it only if its synchronizer resolves one of its
  two samples; no run models the matrix (design review E2). Raises four or
  more cycles apart are needed for two pulses at the matrix.
* The IDENT register still reads version 16'h0100 in release 1.1.
* Five compare points of the sign-off rtl check (u_vc_tracker.abort_pending)
  rest on random cycles: synthesis and the check build the count of open
  VCs as different adder trees, which its solver cannot relate. The
  equivalence check proves the whole netlist with no open point.
* One mutant survives the default draw: bit 25 of the protocol error
  counter, which needs 33,554,401 flits. Other draws (seeds 3 and 4) leave
  survivors in the aligner, the reassembly buffer, the reader and the VC
  tracker, logic that ECO 1 does not touch.
* The sign-off DRC deck ran on 163 of the die's 187 windows over 19 draws
  of release 1.0. Of the 24 windows never drawn, 22 lie on the macro
  column.
* About 520 hold buffers on functional paths remain, most at the macros'
  50 ps input hold and at ports with a minimum input delay of 0 (run
  record signoff-2).
* Macro timing and power are typical-only estimates (no slow or fast views).
* The Liberty views' clock pulse widths leave out the block's reconvergence
  credit (up to 31 ps pessimistic), and one SPEF serves every corner.
* The scan_clock run changes scan_mode while the lane clocks run, so no run
  shows scan_mode stopping a lane clock.

## Use

The test command, which `.ci/run` calls on a clean checkout:

    make ci

Other targets: `make synth`, `make place`, `make bench` (the testbench in the
simulator), `make model` (the protocol models, outside CI), `make gds`
(release 1.0), `make eco1-gds` (ECO 1 on the release 1.0 database, into
`build/frp_eco1`), `make eco1-bench` and `make eco1-equivalence` (the
patched copy's testbench and equivalence proof), `make views` (the
hand-off views of both builds, in `build/frp/views` and
`build/frp_eco1/views`), `make check-views`, `make own-checks` and
`make eco1-own-checks`, `make signoff` (a rebuild from an empty build
folder of release 1.0 and then ECO 1 to the GDS, then the sign-off command
on `signoff/frp.toml` and `signoff/frp_eco1.toml` and the own checks on
both layouts; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`). Build
results go to `build/`.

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
`runs/release-1.0.rst` and `runs/release-1.1.rst` record the releases and
`runs/eco-1.rst` the ECO.

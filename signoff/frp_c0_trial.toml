include = "signoff/frp_c0.limits.toml"
name = "frp-c0-trial"
design = "build/frp_c0_trial/design.json"

# Trial metal-only change on a copy of C0's routed layout: bit 0 of IDENT's
# metal part moves to its other tie cell (16'h1601), and one SDFHx1 spare
# flop joins a core_clk scan chain with its D held on its tie. Not a
# release. The design file names C0's sources with the trial's patches, and
# files.synth is their resynthesis.

[files]
synth = "build/frp_c0_trial/synth/frp.v"
def = "build/frp_c0_trial/final/frp.def"
gds = "build/frp_c0_trial/final/frp.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# The constraints take the core_clk period from FRP_CORE_PERIOD, in ps.

[[mode]]
name = "func"
sdc = ["constraints/frp_func.sdc", "constraints/frp_lane_fifo.sdc"]
vars = { FRP_CORE_PERIOD = "888.9" }

[[mode]]
name = "shift"
sdc = ["constraints/frp_shift.sdc"]
vars = { FRP_CORE_PERIOD = "888.9" }

# Scan ports in the functional mode, where scan_en holds the chains idle. They
# are timed against the clock of their chain with the shift share of 40%.

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.355]

# Lane FIFO crossings

[[crossing]]
scheme = "synchroniser"
from = ["gen_lane[*].u_lane_rx.write_gray", "gen_lane[*].u_lane_rx.read_gray"]
reason = "lane FIFO pointers count in Gray code, so one bit changes per step, and each bit passes a two-stage frp_sync"

[[crossing]]
scheme = "qualified"
from = ["gen_lane[*].u_lane_rx.storage"]
to = ["u_align.gen_queue[*].storage", "u_align.gen_queue[*].storage_mark"]
reason = "a FIFO word is written at the lane clock edge that moves its write pointer, and the deskew queue loads it only after that pointer has passed its two-stage frp_sync"

# Resets, asynchronous at the pins and released through two-stage synchronizers

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["gen_lane[*].u_lane_rx.u_lane_reset_sync.stage1_q", "u_link_reset_sync.stage1_q"]
modes = ["func"]
reason = "link reset, synchronized into each lane clock and into core_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1_q"]
modes = ["func"]
reason = "core reset, synchronized into core_clk"

# Scan, stitched in the layout

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches 20 chains, and the trial puts one SDFHx1 spare flop on a core_clk chain by its own SE and SI, with its D on its tie cell, where the RTL leaves scan_in unread and ties scan_out low"

# A metal-only change: every cell of C0 stays in its place, fill included,
# with C0's pins, pin order and outline.

[frozen]
start = "build/frp_c0/final/frp.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the trial reconnects C0's spare and tie cells in M2 to M7 and their vias alone, so C0's cells, fill, pins and outline, and the grid layers M8 and M9 with their vias must stay as they are. M1 is left out here, because a new V1 landing inside a cell's M1 pin counts as an M1 change. The build's GDS comparison holds M1 itself"

# Held trigger pulses, as in release 1.1

[[goal]]
figure = "bench_trigger_min_high_cycles"
min = 2

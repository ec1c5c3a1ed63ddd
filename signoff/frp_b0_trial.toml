include = "signoff/frp_b0.limits.toml"
name = "frp-b0-trial"
design = "build/frp_b0_trial/design.json"

# Trial metal-only change on a copy of base B0's routed layout: bit 0 of
# IDENT's metal part moves to its other tie cell (16'h1401), and one spare
# flop is clocked from its nearest free-running core_clk leaf. Not a
# release. The design file names the base's sources with the trial's
# patches, and files.synth is their resynthesis.

[files]
synth = "build/frp_b0_trial/synth/frp.v"
def = "build/frp_b0_trial/final/frp.def"
gds = "build/frp_b0_trial/final/frp.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/frp_func.sdc", "constraints/frp_lane_fifo.sdc"]
vars = { FRP_CORE_PERIOD = "888.9" }

[[mode]]
name = "shift"
sdc = ["constraints/frp_shift.sdc"]
vars = { FRP_CORE_PERIOD = "888.9" }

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
reason = "the layout swaps every flop for its scan twin and stitches 20 chains, where the RTL leaves scan_in unread and ties scan_out low"

# A metal-only change: every cell of the base stays in its place, fill
# included, with the base's pins, pin order and outline.

[frozen]
start = "build/frp_b0/final/frp.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change on base B0 reconnects its spare and tie cells in the metal layers alone"

[[goal]]
figure = "bench_trigger_min_high_cycles"
min = 2

include = "signoff/frp_lp.limits.toml"
name = "frp-lp"
design = "build/frp_lp/design.json"

# The low-power revision: release 1.1's RTL laid out anew at release 1.1's
# core_clk of 0.8889 ns, in its outline and pins, with clock gates that
# synthesis infers for enable register groups. The layout folder is a
# variable, so that release 1.1's layout can be judged with the revision's
# configuration (-D layout=build/frp_eco1).

[vars]
layout = "build/frp_lp"

[files]
synth = "build/frp_lp/synth/frp.v"
def = "$layout/final/frp.def"
gds = "$layout/final/frp.gds"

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
reason = "the layout swaps every flop for its scan twin and stitches 20 chains, where the RTL leaves scan_in unread and ties scan_out low"

# A drop-in replacement for release 1.1: the outline, the pins and their
# order are those of release 1.1's final layout as make builds it.

[frozen]
start = "build/frp_eco1/final/frp.def"
keep = ["pins", "pin_order", "outline"]
reason = "the low-power revision replaces release 1.1 in the same outline and pins, with a layout of its own inside"

# Held trigger pulses, as in release 1.1

[[goal]]
figure = "bench_trigger_min_high_cycles"
min = 2

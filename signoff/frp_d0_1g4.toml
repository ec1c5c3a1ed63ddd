include = "signoff/frp_d0_1g4.limits.toml"
name = "frp-d0-1g4"
design = "build/frp_d0_1g4/design.json"

# The 1.4 GHz grade of D0: D0's function, outline and pins at a core_clk
# period of 0.714 ns. It replaces D0 (and C0), so D0's pins, pin order and
# outline are frozen. The design file names the copy of the sources with
# D0's patches and the grade's own.

[vars]
layout = "build/frp_d0_1g4"

[files]
synth = "build/frp_d0_1g4/synth/frp.v"
def = "$layout/final/frp.def"
gds = "$layout/final/frp.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# The constraints take the core_clk period from FRP_CORE_PERIOD, in ps.

[[mode]]
name = "func"
sdc = ["constraints/frp_func.sdc", "constraints/frp_lane_fifo.sdc"]
vars = { FRP_CORE_PERIOD = "714" }

[[mode]]
name = "shift"
sdc = ["constraints/frp_shift.sdc"]
vars = { FRP_CORE_PERIOD = "714" }

# Scan ports in the functional mode, where scan_en holds the chains idle. They
# are timed against the clock of their chain with the shift share of 40%.

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.285]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.285]

# Lane FIFO crossings

[[crossing]]
scheme = "synchroniser"
from = ["gen_lane[*].u_lane_rx.write_gray", "gen_lane[*].u_lane_rx.read_gray"]
reason = "lane FIFO pointers count in Gray code, so one bit changes per step, and each bit passes a two-stage frp_sync"

[[crossing]]
scheme = "qualified"
from = ["gen_lane[*].u_lane_rx.storage"]
to = ["u_align.gen_queue[*].gen_entry[*].storage_word", "u_align.gen_queue[*].gen_entry[*].storage_word_mark"]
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

# D0's abstract

[frozen]
start = "build/frp_d0/final/frp.def"
keep = ["pins", "pin_order", "outline"]
reason = "the grade replaces D0 in the same outline and pins, with a layout of its own inside"

# Held trigger pulses, as in release 1.1

[[goal]]
figure = "bench_trigger_min_high_cycles"
min = 2

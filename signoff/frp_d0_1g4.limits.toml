# frp, D0 at 1.4 GHz: a second faster grade of the compact low-power slice
# D0, a drop-in replacement for D0, C0 and D0's 1.25 GHz grade in the same
# outline and pins, with D0's targets at a 0.714 ns core_clk period and the
# 1.125 GHz slice's power

kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2.0               # each rail, at 2.5 mW for each buffer macro

[power]
macro_mw.fakeregfile_128x64 = 2.5

[routing]
top_layer = "M7"                # M8 and M9 carry the power grid only

[timing]
max_delay_ns = 0.714            # a lane FIFO crossing settles within one core_clk period

# Clocks by mode. In scan shift only scan_clk runs, through the clock muxes.

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.714               # 1.40 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 1.0                 # forwarded lane clocks, 1.0 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0                # 100 MHz shift
uncertainty_ns = [0.008, 0.030]

# Drivers and loads of every port, in every mode

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Lane inputs: a 250 ps setup and hold window about each lane's own clock edge at the pins

[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.25, 0.75]
against = "pin"

[[timing.port]]
name = "rx_valid*"
modes = ["func"]
input_ns = [0.25, 0.75]
against = "pin"

# Core interfaces, counted from the mean core_clk arrival

[[timing.port]]
name = "timestamp*"
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "trace_ready"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "trace_valid"
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "trace_data*"
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "trigger*"
modes = ["func"]
output_ns = [0.0, 0.480]

# Scan shift: the tester's budget is 40% of the shift period at each side

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Throughput with 32 VCs interleaved: no flit lost at the full link rate (the workload),
# and one flit per core cycle with the four lanes clocked at the core_clk period

[[goal]]
figure = "bench_link_flits_per_kcycle"
min = 1000

[[goal]]
figure = "bench_flits_per_kcycle"
min = 1000

# Trigger bound: at most 16 core cycles from the last flit leaving the lane
# FIFOs to the trigger output, for messages of every length

[[goal]]
figure = "bench_trigger_latency_max_cycles"
max = 16

# The compact outline, as C0's: at least 12.6% less die area than the
# slice's 17,399 um2 (108.486 x 160.380 um)

[[goal]]
figure = "die_area_um2"
max = 15200

# Power on the workload at 1.40 GHz, macros included: no more than the
# 1.125 GHz slice of release 1.1 draws on the same workload (51.21 mW, of it
# 31.14 mW in the macros, an estimate), so that the faster grade fits the
# power that the chip plans for each slice

[[goal]]
figure = "power_mw"
max = 51.2

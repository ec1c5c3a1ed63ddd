# ==============================================================================
# frp_func.sdc
# Functional mode constraints, in ps and fF
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The build sets the core_clk period in ps (FRP_CORE_PERIOD), 888.9 for the
# 1.125 GHz slice, 800 for the 1.25 GHz grades and 714 for the 1.4 GHz
# grade. The lane crossings below take the same figure.
set core_period 888.9
if {[info exists ::env(FRP_CORE_PERIOD)]} {
    set core_period $::env(FRP_CORE_PERIOD)
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_clk0  -period 1000.0 [get_ports rx_clk0]
create_clock -name rx_clk1  -period 1000.0 [get_ports rx_clk1]
create_clock -name rx_clk2  -period 1000.0 [get_ports rx_clk2]
create_clock -name rx_clk3  -period 1000.0 [get_ports rx_clk3]

set rx_clocks [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}]

set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 30 $rx_clocks
set_clock_uncertainty -hold   8 [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Every clock mux selects its functional clock, so scan_clk reaches no register
set_case_analysis 0 [get_ports scan_mode]

# Scan flops take D and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register-file macro has a typical view only, so it takes a 10% derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------

# Each lane is timed at the pins against its own forwarded clock.
foreach lane {0 1 2 3} {
    set lane_inputs [get_ports [list rx_valid$lane rx_data${lane}*]]
    set_input_delay -clock rx_clk$lane -min 250 $lane_inputs
    set_input_delay -clock rx_clk$lane -max 750 $lane_inputs
}

# ------------------------------------------------------------------------------
# Core interfaces
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set_input_delay  {*}$core_outside -min   0 [get_ports timestamp*]
set_input_delay  {*}$core_outside -max 355 [get_ports timestamp*]
set_input_delay  {*}$core_outside -min   0 [get_ports trace_ready]
set_input_delay  {*}$core_outside -max 400 [get_ports trace_ready]
set_output_delay {*}$core_outside -min   0 [get_ports {trace_valid trace_data*}]
set_output_delay {*}$core_outside -max 445 [get_ports {trace_valid trace_data*}]
set_output_delay {*}$core_outside -min   0 [get_ports trigger*]
set_output_delay {*}$core_outside -max 480 [get_ports trigger*]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# The scan ports carry no data in this mode, because scan_en holds every scan
# flop on D. Each is still timed against the clock of its chain, with 40% of
# that period on each side as in shift, in whole ps. Chains 0 to 3 hold lanes
# 0 to 3, and chains 4 to 19 the core.
set scan_core_budget [expr {int(0.4 * $core_period)}]

foreach lane {0 1 2 3} {
    set lane_outside [at_mean_arrival rx_clk$lane]
    set_input_delay  {*}$lane_outside -min   0 [get_ports "scan_in\[$lane\]"]
    set_input_delay  {*}$lane_outside -max 400 [get_ports "scan_in\[$lane\]"]
    set_output_delay {*}$lane_outside -min   0 [get_ports "scan_out\[$lane\]"]
    set_output_delay {*}$lane_outside -max 400 [get_ports "scan_out\[$lane\]"]
}

for {set chain 4} {$chain < 20} {incr chain} {
    set_input_delay  {*}$core_outside -min   0 [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$core_outside -max $scan_core_budget [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$core_outside -min   0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$core_outside -max $scan_core_budget [get_ports "scan_out\[$chain\]"]
}

# ------------------------------------------------------------------------------
# Lane crossings
# ------------------------------------------------------------------------------

# The lane clocks are asynchronous to core_clk. Every crossing is bounded to one
# core_clk period of data path so that a synchronized Gray pointer never runs
# ahead of the FIFO word that it announces. Hold is not checked across them.
# No path joins two lanes, so the lane clocks need no exception between them.
# Sign-off reads frp_lane_fifo.sdc after this file, which holds the two
# pointer crossings to the tighter bound that the FIFO's depth needs.

set write_pointers    [get_pins *u_lane_rx.write_gray*/CLK]
set write_first_stage [get_pins *u_lane_rx.u_write_pointer_sync.stage1_q*/D]

# Write pointers, Gray coded, into their core_clk synchronizers
set_max_delay $core_period -ignore_clock_latency -from $write_pointers -to $write_first_stage
# Asynchronous crossing, so no hold relation exists
set_false_path -hold -from $write_pointers -to $write_first_stage

set read_pointers    [get_pins *u_lane_rx.read_gray*/CLK]
set read_first_stage [get_pins *u_lane_rx.u_read_pointer_sync.stage1_q*/D]

# Read pointers, Gray coded, into their lane clock synchronizers
set_max_delay $core_period -ignore_clock_latency -from $read_pointers -to $read_first_stage
# Asynchronous crossing, so no hold relation exists
set_false_path -hold -from $read_pointers -to $read_first_stage

set fifo_words  [get_pins *u_lane_rx.storage*/CLK]
set queue_words [get_pins *u_align.gen_queue*storage*/D]

# FIFO words, held still while the synchronized write pointer announces them
set_max_delay $core_period -ignore_clock_latency -from $fifo_words -to $queue_words
# Asynchronous crossing, so no hold relation exists
set_false_path -hold -from $fifo_words -to $queue_words

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

set link_first_stages [get_pins {*u_link_reset_sync.stage1_q*/D *u_lane_reset_sync.stage1_q*/D}]
set core_first_stages [get_pins *u_core_reset_sync.stage1_q*/D]

# rx_rst_n is asynchronous and reaches only the first stages of its synchronizers
set_max_delay $core_period -ignore_clock_latency -from [get_ports rx_rst_n] -to $link_first_stages
# Asynchronous input, so no hold relation exists
set_false_path -hold -from [get_ports rx_rst_n] -to $link_first_stages

# core_rst_n is asynchronous and reaches only the first stage of its synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n] -to $core_first_stages
# Asynchronous input, so no hold relation exists
set_false_path -hold -from [get_ports core_rst_n] -to $core_first_stages

# ==============================================================================
# frp_lane_fifo.sdc
# Lane FIFO pointer bounds, read after frp_func.sdc
# ==============================================================================

# ------------------------------------------------------------------------------
# Lane FIFO pointer crossings
# ------------------------------------------------------------------------------

# A FIFO entry is free for the writer again less than d_w + d_r + 4 core_clk
# periods + 4 lane periods after its write, d_w and d_r being the two
# pointer crossings and both first stages resolving late. A word finds the
# FIFO full once that reaches 9 lane periods. Each crossing is held to 0.35
# of a lane period, so that at core_clk periods up to 0.8 of the lane's the
# time stays under 8 lane periods and a word finds two entries free, with
# 0.1 lane period left for clock skew inside each domain. These bounds
# replace the one-period bounds of frp_func.sdc on the same paths.
set lane_period   [get_property [get_clocks rx_clk0] period]
set pointer_bound [expr {0.35 * $lane_period}]

# Write pointers, Gray coded, into their core_clk synchronizers
set_max_delay $pointer_bound -ignore_clock_latency \
    -from [get_pins *u_lane_rx.write_gray*/CLK] -to [get_pins *u_lane_rx.u_write_pointer_sync.stage1_q*/D]

# Read pointers, Gray coded, into their lane clock synchronizers
set_max_delay $pointer_bound -ignore_clock_latency \
    -from [get_pins *u_lane_rx.read_gray*/CLK] -to [get_pins *u_lane_rx.u_read_pointer_sync.stage1_q*/D]

# ==============================================================================
# frp_shift.sdc
# Scan shift mode constraints, in ps and fF
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]

set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold   8 [get_clocks scan_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Every clock mux selects scan_clk, so the functional clock pins reach no register
set_case_analysis 1 [get_ports scan_mode]

# Scan flops take SI and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]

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
# Tester interface
# ------------------------------------------------------------------------------

# The tester drives and samples every port on scan_clk, with 40% of the
# shift period on each side.
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]

set_input_delay  {*}$tester -min    0 [all_inputs -no_clocks]
set_input_delay  {*}$tester -max 4000 [all_inputs -no_clocks]
set_output_delay {*}$tester -min    0 [all_outputs]
set_output_delay {*}$tester -max 4000 [all_outputs]

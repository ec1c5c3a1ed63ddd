# ------------------------------------------------------------------------------
# route.tcl  global and detailed routing, fill, extracted timing
# ------------------------------------------------------------------------------

source flow/config.tcl
set input_database $build_dir/cts/frp_cts.odb
set ::clock_tree_built 1
source flow/setup.tcl
source flow/reports.tcl

set route_dir $build_dir/route
file mkdir $route_dir

set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer

# ---- Global route ------------------------------------------------------------

global_route -verbose -congestion_report_file $route_dir/congestion.rpt
estimate_parasitics -global_routing
report_timing_summary $route_dir/timing_global_route.rpt

# Repair on global-route parasitics, with the routes of the changed nets
# updated in place. scan_en is freed for the design rules and for hold, as
# in the clock tree stage.
set setup_margin $route_setup_margin
set hold_margin  $route_hold_margin

global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $route_dir/congestion_repair.rpt
estimate_parasitics -global_routing
report_timing_summary $route_dir/timing_global_route_repair.rpt

# ---- Antennas ----------------------------------------------------------------

# The kit's technology LEF holds no antenna rules, so both the repair and
# the check find nothing here; they stay so that a rule change is seen.
repair_antennas
check_antennas -report_file $route_dir/antenna_global_route.rpt

# ---- Detailed route ----------------------------------------------------------

detailed_route \
    -bottom_routing_layer $min_signal_layer \
    -top_routing_layer    $max_signal_layer \
    -output_drc           $route_dir/route_drc.rpt \
    -verbose 1

check_antennas -report_file $route_dir/antenna.rpt

# ---- Fill --------------------------------------------------------------------

set fillers [concat {*}[lmap vt $vt_list {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
filler_placement $fillers
global_connect
check_placement -verbose

# ---- Save --------------------------------------------------------------------

# The database and the DEF are written before extraction, which drops the
# router's patches.
set physical_cells [concat $tap_master $fillers]
write_db      $route_dir/frp_routed.odb
write_def     $route_dir/frp_routed.def
write_verilog -remove_cells $physical_cells $route_dir/frp_routed.v
write_sdc     $route_dir/frp_routed.sdc

# ---- Extracted timing --------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $route_dir/frp_routed.spef
foreach corner [dict keys $corner_list] {
    read_spef -corner $corner $route_dir/frp_routed.spef
}

report_clock_trees $route_dir/clock_tree.rpt
report_timing_summary $route_dir/timing_summary.rpt
report_checks -scenes ss -path_delay max -group_path_count 3 -fields {slew capacitance fanout} > $route_dir/timing_ss.rpt
report_checks -scenes ff -path_delay min -group_path_count 3 -fields {slew capacitance fanout} > $route_dir/hold_ff.rpt
report_checks -scenes ss -path_delay min -group_path_count 3 > $route_dir/hold_ss.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $route_dir/design_rules.rpt
report_wire_length -summary
report_design_area

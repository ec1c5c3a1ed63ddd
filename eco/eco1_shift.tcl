# ------------------------------------------------------------------------------
# eco1_shift.tcl  shift-mode check and repair of the ECO 1 nets
# ------------------------------------------------------------------------------

source flow/config.tcl
set sdc_file       constraints/frp_shift.sdc
set eco_dir        $build_dir/eco
set input_database $eco_dir/eco1_5_filled.odb
set ::clock_tree_built 1
source flow/setup.tcl
source flow/reports.tcl
source eco/eco1_repair.tcl

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
foreach corner [dict keys $corner_list] {
    read_spef -corner $corner $eco_dir/eco1_5_filled.spef
}

set fillers        [concat {*}[lmap vt $vt_list {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
set physical_cells [concat $tap_master $fillers]
set record [open $eco_dir/eco1_shift.rpt w]
puts $record "ECO 1 shift pass on $input_database, constraints $sdc_file"

# ---- Cells and nets of the functional pass -----------------------------------

set list_file [open $eco_dir/eco1_touched.txt]
set eco_cells {}
set touched {}
while {[gets $list_file text] >= 0} {
    set names [lrange $text 1 end]
    switch [lindex $text 0] {
        cells { set eco_cells [lmap name $names {$block findInst $name}] }
        nets  { set touched $names }
    }
}
close $list_file
if {[llength $eco_cells] == 0 || [llength $touched] == 0 || "NULL" in $eco_cells} {
    error "$eco_dir/eco1_touched.txt lists no cells or nets of this database"
}

# ---- Check and repair --------------------------------------------------------

set hold_margin [setting FRP_ECO1_HOLD_MARGIN 2]
set failures [touched_failures $touched $hold_margin]
record_failures $record "paths through the touched nets that fail in shift" $failures

if {[llength $failures]} {
    remove_fillers
    global_route -start_incremental
    estimate_parasitics -placement
    lassign [repair_touched $touched $hold_margin eco1_shift $eco_cells $record] repair_cells touched
    if {[llength $repair_cells]} {
        place_new_cells $repair_cells
    }
    foreach name $touched {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts $record "shift repair cells: [llength $repair_cells]"
    global_route -end_incremental -congestion_report_file $eco_dir/congestion_shift.rpt
    detailed_route \
        -bottom_routing_layer $min_signal_layer \
        -top_routing_layer    $max_signal_layer \
        -output_drc           $eco_dir/route_drc_shift.rpt \
        -verbose 1
    check_antennas -report_file $eco_dir/antenna_shift.rpt
    filler_placement $fillers
    global_connect
    check_placement -verbose
}

# ---- Save --------------------------------------------------------------------

write_db      $eco_dir/frp_eco.odb
write_def     $eco_dir/frp_eco.def
write_verilog -remove_cells $physical_cells $eco_dir/frp_eco.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/frp_eco.spef
foreach corner [dict keys $corner_list] {
    read_spef -corner $corner $eco_dir/frp_eco.spef
}
record_failures $record "paths through the touched nets that fail in shift, extracted" \
    [touched_failures $touched $hold_margin]
report_timing_summary $eco_dir/timing_summary_shift.rpt
close $record

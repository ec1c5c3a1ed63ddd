# ------------------------------------------------------------------------------
# eco.tcl  timing repair on extracted parasitics of the routed design
# ------------------------------------------------------------------------------

source flow/config.tcl
set mode           [setting FRP_ECO_MODE func]
set round          [setting FRP_ECO_ROUND $mode]
set sdc_file       [setting FRP_ECO_SDC $sdc_file]
set input_database [setting FRP_ECO_SOURCE $build_dir/route/frp_routed.odb]
set ::clock_tree_built 1
source flow/setup.tcl
source flow/reports.tcl

set eco_dir   $build_dir/eco
set spef_file [setting FRP_ECO_SPEF $build_dir/route/frp_routed.spef]
file mkdir $eco_dir

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
foreach corner [dict keys $corner_list] {
    read_spef -corner $corner $spef_file
}

# A hold round reads the SDC again on the extracted wires, as the sign-off
# command does, because the port budgets are set against the register
# nearest the mean clock arrival, and on unloaded wires another register
# is chosen. FRP_ECO_SDC_ON_EXTRACTION does the same in every round. Read
# before the extraction, the shift mode's tester budget put two hold
# buffers on trace_ready's paths that sign-off did not need, and those
# missed setup by 24 ps at 714 ps (run d0h-1).
if {$round ne $mode || [setting FRP_ECO_SDC_ON_EXTRACTION ""] ne ""} {
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
}

set fillers        [concat {*}[lmap vt $vt_list {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
set physical_cells [concat $tap_master $fillers]

# Hold ends within 2 ps count as failing, because the sign-off extraction
# reads a little less hold slack than this one.
set hold_margin $eco_hold_margin

# ---- Violations --------------------------------------------------------------

# In the functional mode the shift paths into SI are timed too, since their
# hold checks do not depend on scan_en.
proc failing_ends {} {
    global hold_margin
    set ends {}
    foreach corner [dict keys $::corner_list] {
        foreach {delay limit} [list max 0 min $hold_margin] {
            foreach path [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1000000 \
                              -endpoint_path_count 1 -slack_max $limit] {
                lappend ends [list $corner $delay [get_full_name [get_property $path endpoint]] \
                    [get_property $path slack]]
            }
        }
    }
    return $ends
}

proc record_ends {record title ends} {
    puts $record "$title: [llength $ends]"
    foreach end [lsort -real -index 3 $ends] {
        puts $record [format "  %-3s %-4s %9.1f  %s" {*}[lrange $end 0 1] [lindex $end 3] [lindex $end 2]]
    }
}

report_timing_summary $eco_dir/timing_before_$round.rpt

# ---- Power recovery ----------------------------------------------------------

# A build that asks for it gives the setup slack above its recovery margin
# back as smaller cells and slower Vts, on the extracted routing of the
# functional round. The repair below then mends what that took.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set power_recovery [setting FRP_POWER_RECOVERY 0]
set recovered_cells 0
if {$mode eq "func" && $power_recovery > 0} {
    remove_fillers
    repair_timing -recover_power $power_recovery -setup_margin $recovery_setup_margin
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            incr recovered_cells
        }
    }
    report_timing_summary $eco_dir/timing_after_recovery.rpt
}

set failing [failing_ends]
set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set record [open $eco_dir/eco_$round.rpt w]
puts $record "mode $mode, constraints $sdc_file, extracted parasitics $spef_file"
puts $record "slew and capacitance violations before the ECO: $limit_violations"
if {$power_recovery > 0 && $mode eq "func"} {
    puts $record "power recovery on $power_recovery% of the paths with slack: $recovered_cells cells resized or swapped"
}
record_ends $record "ends under 0 ps of setup or $hold_margin ps of hold slack before the ECO" $failing

if {[llength $failing] == 0 && $limit_violations == 0 && $recovered_cells == 0} {
    puts $record "no setup, hold, slew or capacitance violation at [join [dict values $::corner_list] { or }]: the database is kept unchanged"
    close $record
    report_timing_summary $eco_dir/timing_summary_$round.rpt
    write_db  $eco_dir/frp_eco.odb
    write_def $eco_dir/frp_eco.def
    write_verilog -remove_cells $physical_cells $eco_dir/frp_eco.v
    if {[file normalize $spef_file] ne [file normalize $eco_dir/frp_eco.spef]} {
        file copy -force $spef_file $eco_dir/frp_eco.spef
    }
    exit
}

# ---- Repair ------------------------------------------------------------------

if {$recovered_cells == 0} {
    remove_fillers
}
global_route -start_incremental

# In the functional mode scan_en is freed, so that the scan enable tree is
# buffered for slew and the shift paths into SI get hold repair. In shift
# it is held at 1 already.
if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
}

# The lane inputs are matched to their clocks for the data offset and carry
# nothing in shift, where the repair would otherwise pad them.
if {$mode eq "shift"} {
    set lane_pins [get_fanout -from [get_ports {rx_valid* rx_data*}]]
    set lane_pins [lmap pin $lane_pins {expr {[string match */* [get_full_name $pin]] ? $pin : [continue]}}]
    set_dont_touch [get_nets -of_objects $lane_pins]
}

# Inputs named by FRP_ECO_SHIFT_KEEP_INPUTS keep their fanout cells and nets
# as they are in shift. Their paths meet setup in the functional mode by little, and
# the shift round's hold repair, which goes on to about 10 ps past its
# margin, padded them with a slower port buffer and two hold buffers that
# cost 45 ps of functional setup while their shift hold held 11 ps
# unpadded (runs d0h-1 and d0h-6).
set kept_inputs [setting FRP_ECO_SHIFT_KEEP_INPUTS ""]
if {$mode eq "shift" && $kept_inputs ne ""} {
    set kept_pins [get_fanout -from [get_ports $kept_inputs]]
    set kept_pins [lmap pin $kept_pins {expr {[string match */* [get_full_name $pin]] ? $pin : [continue]}}]
    set_dont_touch [get_nets -of_objects [concat [get_ports $kept_inputs] $kept_pins]]
    set_dont_touch [get_cells -of_objects $kept_pins]
    puts $record "nets kept from the hold repair in shift, in the fanout of $kept_inputs:\
        [llength [get_nets -of_objects [concat [get_ports $kept_inputs] $kept_pins]]]"
}

if {$limit_violations > 0} {
    repair_design
}
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
if {$mode eq "shift" && $kept_inputs ne ""} {
    unset_dont_touch [get_nets -of_objects [concat [get_ports $kept_inputs] $kept_pins]]
    unset_dont_touch [get_cells -of_objects $kept_pins]
}
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}
detailed_placement
check_placement -verbose

# Every net on a cell that is new, resized or moved loses its wires and is
# routed again.
set changed_cells 0
set changed_nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] $net
        }
    }
}
dict for {name net} $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts $record "cells added, resized or moved: $changed_cells, nets routed again: [dict size $changed_nets]"

global_route -end_incremental -congestion_report_file $eco_dir/congestion_$round.rpt
detailed_route \
    -bottom_routing_layer $min_signal_layer \
    -top_routing_layer    $max_signal_layer \
    -output_drc           $eco_dir/route_drc_$round.rpt \
    -verbose 1
check_antennas -report_file $eco_dir/antenna_$round.rpt

filler_placement $fillers
global_connect
check_placement -verbose

# ---- Save --------------------------------------------------------------------

write_db      $eco_dir/frp_eco.odb
write_def     $eco_dir/frp_eco.def
write_verilog -remove_cells $physical_cells $eco_dir/frp_eco.v

# ---- Extracted timing --------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/frp_eco.spef
foreach corner [dict keys $corner_list] {
    read_spef -corner $corner $eco_dir/frp_eco.spef
}

report_timing_summary $eco_dir/timing_summary_$round.rpt
if {$round eq "func"} {
    report_clock_trees $eco_dir/clock_tree.rpt
}
set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts $record "slew and capacitance violations after the ECO: $limit_violations"
record_ends $record "ends under 0 ps of setup or $hold_margin ps of hold slack after the ECO" [failing_ends]
close $record

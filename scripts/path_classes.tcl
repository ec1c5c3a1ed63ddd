# ------------------------------------------------------------------------------
# path_classes.tcl  slack by path group and path class
# ------------------------------------------------------------------------------

source scripts/check_session.tcl

set report_file [setting FRP_CLASS_REPORT $report_dir/path_classes_${check_mode}_$check_corner.rpt]

# ---- Selections --------------------------------------------------------------

proc data_pins {pattern} {
    set cells [get_cells $pattern]
    if {[llength $cells] == 0} {
        error "no register matches $pattern"
    }
    return [get_pins -of_objects $cells -filter "direction==input && is_clock==0"]
}

proc macro_pins {direction} {
    set macros [get_cells -filter "ref_name==$::macro_master"]
    return [get_pins -of_objects $macros -filter "direction==$direction && is_clock==0"]
}

set classes {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    lappend classes "group $clock" [list -path_group $clock]
}

if {$check_mode eq "func"} {
    set rx_clocks [get_clocks rx_clk*]
    lappend classes \
        "trace_ready into the output queue"  [list -from [get_ports trace_ready]] \
        "timestamp into its register"        [list -from [get_ports timestamp*]] \
        "reader message select"              [list -from [get_cells u_reader.messages*]] \
        "read crossbar into message register" [list -to [data_pins u_reader.message_data*]] \
        "VC tracker pointer update"          [list -to [data_pins {u_vc_tracker.write_pointer* u_vc_tracker.read_pointer* u_vc_tracker.message_start* u_vc_tracker.flit_count*}]] \
        "lane FIFO crossings into core_clk"  [list -from $rx_clocks -to [get_clocks core_clk]] \
        "lane FIFO crossings into rx clocks" [list -from [get_clocks core_clk] -to $rx_clocks] \
        "macro inputs"                       [list -to [macro_pins input]] \
        "macro outputs"                      [list -from [macro_pins output]] \
        "trace and trigger outputs"          [list -to [get_ports {trace_valid trace_data* trigger*}]] \
        "scan ports"                         [list -through [get_ports {scan_in* scan_out*}]]

    # Gate enables: the RTL's own gates, and those that synthesis infers
    foreach {label pattern} {"RTL clock gate enables" *u_cell "inferred clock gate enables" clockgate*} {
        set gates [get_cells -quiet -filter "ref_name=~ICG*" $pattern]
        if {[llength $gates] > 0} {
            lappend classes $label [list -to [get_pins -of_objects $gates -filter "name==ENA"]]
        }
    }
} else {
    lappend classes \
        "input ports"  [list -from [all_inputs -no_clocks]] \
        "output ports" [list -to [all_outputs]]
}

# ---- Slack -------------------------------------------------------------------

# Classes at core_clk ports can read up to 2 ps off sign-off's figures,
# because their budgets take the register nearest the mean clock arrival as
# reference and the place-and-route tool picks a neighbour of sign-off's
# choice. On the 1g25-3 layout, with sign-off's extraction, core_clk read
# 51.2, 154.9 and 200.9 ps at SS, TT and FF against 51.6, 152.9 and 200.7.
# The flow's own SPEF reads 47.6 ps at SS.
proc slack_line {selection delay} {
    set worst [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $worst] == 0} {
        return [list none 0.0 0]
    }
    set failing [find_timing_paths {*}$selection -path_delay $delay \
                     -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
    }
    return [list [format %.1f [get_property [lindex $worst 0] slack]] $total [llength $failing]]
}

set out [open $report_file w]
puts $out "# path classes, mode $check_mode, corner $check_corner, $check_stage database $check_database"
puts $out "# parasitics $check_parasitics"
puts $out [format "%-38s %9s %11s %7s %9s %11s %7s" class setup_ps setup_tns fail hold_ps hold_tns fail]
foreach {name selection} $classes {
    lassign [slack_line $selection max] setup setup_tns setup_failing
    lassign [slack_line $selection min] hold hold_tns hold_failing
    puts $out [format "%-38s %9s %11.1f %7d %9s %11.1f %7d" $name $setup $setup_tns $setup_failing $hold $hold_tns $hold_failing]
}

# Worst setup path of each func class, for the record
if {$check_mode eq "func"} {
    foreach {name selection} $classes {
        if {[string match "group *" $name]} {
            continue
        }
        puts $out "\n# worst setup path: $name"
        with_output_to_variable text {report_checks {*}$selection -path_delay max -group_path_count 1 -digits 1 -format end}
        puts $out [string trim $text]
    }
}
close $out
puts [read [open $report_file]]

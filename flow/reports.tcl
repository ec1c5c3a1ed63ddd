# ------------------------------------------------------------------------------
# reports.tcl  timing and clock tree reports after placement
# ------------------------------------------------------------------------------

# ---- Arrivals ----------------------------------------------------------------

# Early and late arrival at a pin for the rising edge of a clock, as
# {rise_early rise_late fall_early fall_late}, with "---" where none arrives.
proc clock_edge_arrival {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    foreach line [split $text \n] {
        if {[regexp "^\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $line -> re rl fe fl]} {
            return [list $re $rl $fe $fl]
        }
    }
    error "no arrival of $clock at [get_full_name $pin] in scene $corner"
}

proc mid {early late} {
    return [expr {($early + $late) / 2.0}]
}

proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {![get_property [$pin instance] is_macro]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc clock_pins_of {pins} {
    set cells [lsort -unique [lmap pin $pins {get_full_name [$pin instance]}]]
    return [lmap cell $cells {get_pins -of_objects [get_cells $cell] -filter "name==CLK"}]
}

# ---- Timing summary ----------------------------------------------------------

# Worst and total negative slack, and failing endpoints, for setup and hold at
# each corner, over all clocks and for each clock's own path group.
proc report_timing_summary {file} {
    set groups [list all {}]
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        lappend groups $clock [list -path_group $clock]
    }
    set summary [open $file w]
    puts $summary [format "%-6s %-6s %-10s %10s %12s %8s" corner check group wns_ps tns_ps failing]
    foreach corner [dict keys $::corner_list] {
        foreach {check delay} {setup max hold min} {
            foreach {name selection} $groups {
                set worst [find_timing_paths {*}$selection -scenes $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
                set failing [find_timing_paths {*}$selection -scenes $corner -path_delay $delay \
                                 -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
                set tns 0.0
                foreach path $failing {
                    set tns [expr {$tns + [get_property $path slack]}]
                }
                set wns [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
                puts $summary [format "%-6s %-6s %-10s %10s %12.1f %8d" $corner $check $name $wns $tns [llength $failing]]
            }
        }
    }
    close $summary
    puts [read [open $file]]
}

# ---- Clock trees -------------------------------------------------------------

# For each clock and corner: the latest register arrival (insertion delay) and
# the spread of the mean of early and late arrivals over its registers.
# Arrivals at the lane capture flops and at the registers on core port paths
# are reported against the same figures.
proc report_clock_trees {file} {
    set out [open $file w]
    puts $out [format "%-28s %-6s %6s %11s %11s %11s %11s" group corner pins insertion_ps min_ps max_ps spread_ps]

    set means [dict create]
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        set pins [register_clock_pins $clock]
        foreach corner [dict keys $::corner_list] {
            set late 0.0
            set values {}
            foreach pin $pins {
                lassign [clock_edge_arrival $pin $clock $corner] early arrival
                set late [expr {max($late, $arrival)}]
                lappend values [mid $early $arrival]
            }
            set low  [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            dict set means $clock $corner $mean
            puts $out [format "%-28s %-6s %6d %11.1f %11.1f %11.1f %11.1f" $clock $corner \
                [llength $pins] $late $low $high [expr {$high - $low}]]
        }
    }

    # Macro clock pins against the mean of the register tree
    set macro_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach name {wclk rclk} {
                lappend macro_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name==$name"]
            }
        }
    }
    foreach corner [dict keys $::corner_list] {
        set offsets {}
        foreach pin $macro_pins {
            lassign [clock_edge_arrival $pin core_clk $corner] early late
            lappend offsets [expr {[mid $early $late] - [dict get $means core_clk $corner]}]
        }
        puts $out [format "%-28s %-6s %6d %11s %11.1f %11.1f %11.1f" "macro clock pins" $corner [llength $offsets] - \
            [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
            [expr {[tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets]}]]
    }

    # Registers on core port paths against the mean of core_clk
    set port_groups [list \
        timestamp   [clock_pins_of [get_fanout -from [get_ports timestamp*] -endpoints_only]] \
        trace_ready [clock_pins_of [get_fanout -from [get_ports trace_ready] -endpoints_only]] \
        trace_out   [clock_pins_of [get_fanin -to [get_ports {trace_valid trace_data*}] -startpoints_only]] \
        trigger     [clock_pins_of [get_fanin -to [get_ports trigger*] -startpoints_only]]]
    foreach {name pins} $port_groups {
        foreach corner [dict keys $::corner_list] {
            set offsets {}
            foreach pin $pins {
                lassign [clock_edge_arrival $pin core_clk $corner] early late
                lappend offsets [expr {[mid $early $late] - [dict get $means core_clk $corner]}]
            }
            puts $out [format "%-28s %-6s %6d %11s %11.1f %11.1f %11.1f" "port $name" $corner [llength $offsets] - \
                [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
                [expr {[tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets]}]]
        }
    }

    # Lane capture flops: clock arrival, and data path less clock path
    puts $out ""
    puts $out [format "%-28s %-6s %6s %11s %11s %11s %11s" group corner pins insertion_ps min_ps max_ps spread_ps]
    for {set lane 0} {$lane < 4} {incr lane} {
        set clock rx_clk$lane
        set data_pins [get_fanout -from [get_ports [list rx_valid$lane rx_data${lane}*]] -endpoints_only]
        foreach corner [dict keys $::corner_list] {
            set late_max 0.0
            set arrivals {}
            set offsets {}
            foreach pin $data_pins {
                set clock_pin [lindex [clock_pins_of [list $pin]] 0]
                lassign [clock_edge_arrival $clock_pin $clock $corner] clock_early clock_late
                lassign [clock_edge_arrival $pin $clock $corner] rise_early rise_late fall_early fall_late
                set data_early [expr {min($rise_early, $fall_early) - 250.0}]
                set data_late  [expr {max($rise_late, $fall_late) - 750.0}]
                set late_max [expr {max($late_max, $clock_late)}]
                lappend arrivals [mid $clock_early $clock_late]
                lappend offsets [expr {[mid $data_early $data_late] - [mid $clock_early $clock_late]}]
            }
            set low  [tcl::mathfunc::min {*}$arrivals]
            set high [tcl::mathfunc::max {*}$arrivals]
            puts $out [format "%-28s %-6s %6d %11.1f %11.1f %11.1f %11.1f" "lane $lane capture clock" $corner \
                [llength $arrivals] $late_max $low $high [expr {$high - $low}]]
            puts $out [format "%-28s %-6s %6d %11s %11.1f %11.1f %11s" "lane $lane data offset" $corner \
                [llength $offsets] - [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] -]
        }
    }
    close $out
    puts [read [open $file]]
}

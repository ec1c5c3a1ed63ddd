# ------------------------------------------------------------------------------
# path_classes.tcl  slack and worst path make-up by path class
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

# Classes at core_clk ports can read a few ps off sign-off's figures,
# because their budgets take the register nearest the mean clock arrival as
# reference and the place-and-route tool picks a neighbour of sign-off's
# choice. On the 1g25-3 layout, with sign-off's extraction, core_clk read
# 51.2, 154.9 and 200.9 ps at SS, TT and FF against 51.6, 152.9 and 200.7.
# The flow's own SPEF reads 47.6 ps at SS. On the final layout of D0's
# 1.25 GHz grade it read 39.0 ps at SS against 41.3 ps.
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

# ---- Worst setup path --------------------------------------------------------

# A driver is a cell output or an input port, a load a cell input or an
# output port.
proc pin_role {pin} {
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
        error "path pin [get_full_name $pin] is $direction, neither input nor output"
    }
    if {[get_property $pin is_port]} {
        return [expr {$direction eq "input" ? "driver" : "load"}]
    }
    return [expr {$direction eq "output" ? "driver" : "load"}]
}

proc number {value what} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "no number for $what: '$value'"
    }
    return $value
}

# The launch clock arrival is read off the path's report, on the line
# before the startpoint or before a port's external delay. A path object's
# points begin after the clock pin, and the pin's own arrival is wrong where
# a path delay ignores clock latency. Every line up to the data arrival must
# be read, and the report must match the object at both ends.
proc launch_clock {start end start_arrival end_arrival} {
    set start_name [get_full_name $start]
    set end_name   [get_full_name $end]
    set start_port [get_property $start is_port]
    with_output_to_variable text {
        report_checks -through $start -to $end -path_delay max -group_path_count 1 -sort_by_slack \
            -format full_clock_expanded -digits 3 -no_line_splits
    }

    set value {(-?[0-9]+\.[0-9]+)}
    set edge_time  ""
    set clock_time ""
    set clock_pin  ""
    set last_pin   ""
    set in_data    0
    foreach line [split $text \n] {
        if {[regexp {^(Startpoint|Endpoint|Path Group|Path Type): } $line]
            || [regexp {^\s*$} $line] || [regexp {^-+$} $line] || [regexp {^\s+Delay\s+Time\s+Description$} $line]} {
            continue
        }
        if {[regexp "^\\s+$value\\s+data arrival time\$" $line -> time]} {
            if {!$in_data || $last_pin ne $end_name || abs($time - $end_arrival) > 0.002} {
                error "the report of $start_name to $end_name ends at $last_pin, $time ps,\
                    not at the path's endpoint, [format %.3f $end_arrival] ps"
            }
            return [list [expr {$clock_time - $edge_time}] $clock_time]
        }
        set pin_line [regexp "^\\s*$value\\s+$value \[\\^v\] (\\S+) \\(\[^)\]+\\)\$" $line -> delay time pin]
        if {$in_data} {
            if {!$pin_line} {
                error "unread line in the report of $start_name to $end_name: '$line'"
            }
            if {$pin eq $start_name && abs($time - $start_arrival) > 0.002} {
                error "the report of $start_name gives $time ps at its startpoint,\
                    the path [format %.3f $start_arrival] ps"
            }
            set last_pin $pin
            continue
        }

        if {[regexp "^\\s*$value\\s+$value\\s+clock \\S+ \\((rise|fall) edge\\)\$" $line -> delay time]} {
            set edge_time  $time
            set clock_time $time
        } elseif {[regexp "^\\s*$value\\s+$value\\s+clock (source latency|network delay \\((propagated|ideal)\\))\$" \
                       $line -> delay time]} {
            set clock_time $time
        } elseif {[regexp "^\\s*$value\\s+$value \[\\^v\] input external delay\$" $line -> delay time]} {
            if {!$start_port} {
                error "an input delay in the report of register start $start_name"
            }
            set in_data 1
        } elseif {$pin_line && $pin eq $start_name && !$start_port} {
            set instance [string range $start_name 0 [string last / $start_name]]
            if {![string equal -length [string length $instance] $instance $clock_pin]} {
                error "the report of $start_name gives no clock pin of its register, but '$clock_pin'"
            }
            if {abs($time - $start_arrival) > 0.002} {
                error "the report of $start_name gives $time ps at its startpoint,\
                    the path [format %.3f $start_arrival] ps"
            }
            set in_data  1
            set last_pin $pin
        } elseif {$pin_line} {
            set clock_time $time
            set clock_pin  $pin
        } else {
            error "unread line in the report of $start_name to $end_name: '$line'"
        }

        # A path delay that ignores clock latency starts at the clock pin,
        # at 0, without the clock's edge line.
        if {$in_data && $edge_time eq ""} {
            if {$clock_pin eq "" || $clock_time != 0} {
                error "the report of $start_name to $end_name gives no launch clock edge"
            }
            set edge_time 0.0
        }
    }
    error "the report of $start_name to $end_name has no data arrival time"
}

# Steps between points are wires from a driver to a load, or arcs from a
# cell's input to its output. Any other step is an error.
proc worst_setup_path {selection} {
    set worst [find_timing_paths {*}$selection -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $worst] == 0} {
        return {}
    }
    set path    [lindex $worst 0]
    set slack   [number [get_property $path slack] slack]
    set start   [get_property $path startpoint]
    set end     [get_property $path endpoint]
    set capture [number [expr {[$path target_clk_delay] * 1e12}] "capture clock arrival"]

    set pins     {}
    set arrivals {}
    foreach point [get_property $path points] {
        lappend pins [get_property $point pin]
        lappend arrivals [number [get_property $point arrival] "arrival at [get_full_name [lindex $pins end]]"]
    }
    if {[get_full_name [lindex $pins 0]] ne [get_full_name $start]
        || [get_full_name [lindex $pins end]] ne [get_full_name $end]} {
        error "the points of the path from [get_full_name $start] to [get_full_name $end] run from\
            [get_full_name [lindex $pins 0]] to [get_full_name [lindex $pins end]]"
    }

    set depth   0
    set buffers 0
    set wire    0.0
    for {set index 1} {$index < [llength $pins]} {incr index} {
        set from [lindex $pins [expr {$index - 1}]]
        set to   [lindex $pins $index]
        set step [expr {[lindex $arrivals $index] - [lindex $arrivals [expr {$index - 1}]]}]
        set roles [list [pin_role $from] [pin_role $to]]
        if {$roles eq {driver load}} {
            set wire [expr {$wire + $step}]
        } elseif {$roles eq {load driver} && ![get_property $from is_port] && ![get_property $to is_port]
                  && [get_full_name [get_cells -of_objects $from]] eq [get_full_name [get_cells -of_objects $to]]} {
            incr depth
            if {[regexp {^(BUF|INV|HB)} [get_property [get_cells -of_objects $to] ref_name]]} {
                incr buffers
            }
        } else {
            error "step from [get_full_name $from] to [get_full_name $to] is neither a wire nor a cell arc"
        }
    }

    set start_arrival [lindex $arrivals 0]
    set end_arrival   [lindex $arrivals end]
    lassign [launch_clock $start $end $start_arrival $end_arrival] launch launch_arrival
    if {[get_property $start is_port]} {
        set data [expr {$end_arrival - $start_arrival}]
    } else {
        set data [expr {$end_arrival - $launch_arrival}]
    }
    if {$data <= 0} {
        error "the path from [get_full_name $start] has a data path of $data ps"
    }
    return [list $slack $depth $buffers $data $wire [expr {100.0 * $wire / $data}] $launch $capture \
                [get_full_name $start] [get_full_name $end]]
}

# ---- Report ------------------------------------------------------------------

# Written under another name and moved at the end, so that a session that
# stops on an error leaves no report.
set out [open $report_file.partial w]
puts $out "# path classes, mode $check_mode, corner $check_corner, $check_stage database $check_database"
puts $out "# parasitics $check_parasitics"
puts $out [format "%-38s %9s %11s %7s %9s %11s %7s" class setup_ps setup_tns fail hold_ps hold_tns fail]
foreach {name selection} $classes {
    lassign [slack_line $selection max] setup setup_tns setup_failing
    lassign [slack_line $selection min] hold hold_tns hold_failing
    puts $out [format "%-38s %9s %11.1f %7d %9s %11.1f %7d" $name $setup $setup_tns $setup_failing $hold $hold_tns $hold_failing]
}

puts $out ""
puts $out "# worst setup path of each class, in ps"
puts $out "# depth: cells after the launch register or port, buffers: of them buffers, inverters and delay cells"
puts $out "# data: endpoint arrival less launch clock arrival, or less the arrival at a start port"
puts $out "# wire: steps from a driver to the next load, share: of data"
puts $out "# launch, capture: clock arrival as the check takes it, at the register or at the one that a port's"
puts $out "# budget references, 0 at a budget from the clock edge or where a path delay ignores clock latency"
set columns {%-38s %8s %5s %7s %7s %6s %6s %7s %7s  %s  %s}
puts $out [format $columns class slack depth buffers data wire share launch capture startpoint endpoint]
foreach {name selection} $classes {
    set row [worst_setup_path $selection]
    if {[llength $row] == 0} {
        puts $out [format $columns $name none - - - - - - - - -]
        continue
    }
    lassign $row slack depth buffers data wire share launch capture start end
    puts $out [format $columns $name [format %.1f $slack] $depth $buffers [format %.1f $data] \
                   [format %.1f $wire] [format %.1f%% $share] [format %.1f $launch] [format %.1f $capture] $start $end]
}
close $out
file rename -force $report_file.partial $report_file
puts [read [open $report_file]]

# ------------------------------------------------------------------------------
# lane_offset.tcl  lane data-to-clock offset at one corner
# ------------------------------------------------------------------------------

source scripts/check_session.tcl

set offset_limit     60.0
set spread_limit     25.0
set insertion_limit 120.0
set capture_count    33

set report_file [setting FRP_LANE_REPORT $report_dir/lane_offset_$check_corner.rpt]
set rows     {}
set failures {}
set flop_rows {}
set list_flops [setting FRP_LANE_FLOPS 0]

# ---- Lanes -------------------------------------------------------------------

# The data path runs from a lane pin to the capture flop's D and the clock path
# from rx_clkN to its CLK, both counted from their port arrivals. The offset
# range of a flop pairs the late data with the early clock (setup side) and
# the early data with the late clock (hold side), so the derates are included.
for {set lane 0} {$lane < 4} {incr lane} {
    set clock_port [get_ports rx_clk$lane]
    set data_pins  [get_fanout -from [get_ports [list rx_valid$lane rx_data${lane}*]] -endpoints_only]
    set flops {}

    set offset_low  1e9
    set offset_high -1e9
    set clock_low   1e9
    set clock_high  -1e9
    foreach pin $data_pins {
        set flop [$pin instance]
        set name [get_full_name $flop]
        if {![string match "gen_lane\\\[$lane\\\].u_lane_rx.capture_*" $name]} {
            lappend failures "lane $lane: input reaches $name, which is no capture flop"
            continue
        }
        lappend flops $name

        set source [get_fanin -to $pin -startpoints_only]
        if {[llength $source] != 1 || ![regexp "^rx_(data|valid)$lane" [get_full_name $source]]} {
            lappend failures "lane $lane: $name is not fed by one pin of its lane"
            continue
        }
        set data_early [expr {min([get_property $pin arrival_min_rise] - [get_property $source arrival_min_rise],
                                  [get_property $pin arrival_min_fall] - [get_property $source arrival_min_fall])}]
        set data_late  [expr {max([get_property $pin arrival_max_rise] - [get_property $source arrival_max_rise],
                                  [get_property $pin arrival_max_fall] - [get_property $source arrival_max_fall])}]
        lassign [clock_arrival [get_pins -of_objects $flop -filter "name==CLK"] $clock_port] clock_early clock_late

        lappend flop_rows [list $lane $name $data_early $data_late $clock_early $clock_late \
                               [expr {$data_early - $clock_late}] [expr {$data_late - $clock_early}]]
        set offset_low  [expr {min($offset_low,  $data_early - $clock_late)}]
        set offset_high [expr {max($offset_high, $data_late - $clock_early)}]
        set clock_low   [expr {min($clock_low,   $clock_late)}]
        set clock_high  [expr {max($clock_high,  $clock_late)}]
    }
    if {[llength [lsort -unique $flops]] != $capture_count} {
        lappend failures "lane $lane: [llength [lsort -unique $flops]] capture flops found, $capture_count expected"
        continue
    }

    set insertion 0.0
    foreach pin [register_clock_pins rx_clk$lane] {
        set insertion [expr {max($insertion, [lindex [clock_arrival $pin $clock_port] 1])}]
    }
    set spread [expr {$clock_high - $clock_low}]

    set lane_pass [expr {$offset_low >= -$offset_limit && $offset_high <= $offset_limit
                         && $spread <= $spread_limit && $insertion <= $insertion_limit}]
    if {!$lane_pass} {
        lappend failures "lane $lane"
    }
    lappend rows [list $lane $capture_count $offset_low $offset_high $spread $insertion [expr {$lane_pass ? "pass" : "FAIL"}]]
}

# ---- Report ------------------------------------------------------------------

set out [open $report_file w]
puts $out "# Lane data-to-clock offset, corner $check_corner"
puts $out "# database   $check_database ($check_stage)"
puts $out "# parasitics $check_parasitics"
if {!$tree_built} {
    puts $out "# clocks     no clock tree yet, so clocks are propagated through unbuffered nets"
}
puts $out "# offset     data path from the pin to D less clock path from rx_clkN to CLK, derated"
puts $out "#            (minimum: early data, late clock; maximum: late data, early clock)"
puts $out "# limits     offset within +/-$offset_limit ps, capture clock spread $spread_limit ps, insertion $insertion_limit ps"
puts $out [format "%-6s %-6s %5s %13s %13s %10s %13s  %s" corner lane flops offset_min_ps offset_max_ps spread_ps insertion_ps result]
foreach row $rows {
    lassign $row lane count low high spread insertion result
    puts $out [format "%-6s %-6s %5d %13.1f %13.1f %10.1f %13.1f  %s" $check_corner rx_clk$lane $count $low $high $spread $insertion $result]
}
if {$list_flops} {
    puts $out [format "%-6s %-6s %-48s %8s %8s %8s %8s %8s %8s" corner lane flop data_min data_max clock_min clock_max offset_min offset_max]
    foreach row $flop_rows {
        lassign $row lane name data_early data_late clock_early clock_late low high
        puts $out [format "%-6s %-6s %-48s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" \
                       $check_corner rx_clk$lane $name $data_early $data_late $clock_early $clock_late $low $high]
    }
}
foreach failure $failures {
    puts $out "# failed: $failure"
}
set verdict [expr {[llength $rows] == 4 && [llength $failures] == 0 ? "PASS" : "FAIL"}]
puts $out "lane_offset $check_corner: $verdict"
close $out

puts [read [set in [open $report_file]]]
close $in
exit [expr {$verdict eq "PASS" ? 0 : 1}]

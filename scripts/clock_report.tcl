# ------------------------------------------------------------------------------
# clock_report.tcl  clock skew and insertion delay at one corner
# ------------------------------------------------------------------------------

source scripts/check_session.tcl

# Limits in ps, as {skew insertion}, with "-" where only the figure is reported
set clock_limits [dict create \
    core_clk {80.0 350.0} \
    rx_clk0  {- 120.0} \
    rx_clk1  {- 120.0} \
    rx_clk2  {- 120.0} \
    rx_clk3  {- 120.0} \
    scan_clk {- -}]

set report_file [setting FRP_CLOCK_REPORT $report_dir/clock_report_${check_mode}_$check_corner.rpt]
set rows     {}
set failures {}

# ---- Clock tree present ------------------------------------------------------

# Clocks are propagated in every stage, so a placed database would give
# figures for unbuffered clock nets. Every clock needs buffers of its own.
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {!$tree_built} {
    lappend failures "no clock tree: the $check_stage database is from before clock tree synthesis"
}
foreach clock $clocks {
    set buffers 0
    foreach cell [get_fanout -from [get_ports $clock] -only_cells] {
        if {[regexp {^(BUF|INV|CKINV|HB)} [get_property $cell ref_name]]} {
            incr buffers
        }
    }
    if {$buffers == 0} {
        lappend failures "no clock tree: $clock has no buffer between its port and its registers"
    }
}

# ---- Skew and insertion ------------------------------------------------------

# Arrivals are the late (derated) rising-edge arrivals at every sink of a
# clock, counted from the clock port: register clock pins and the clock
# pins of the register file macros. Skew is their spread. The registers
# that drive the macros and take their read data are timed against the
# macro pins, so the macros count like any register.
set macro_total [llength [get_pins -of_objects [get_cells -filter "ref_name==$macro_master"] \
    -filter "direction==input && is_clock"]]
set sink_rows {}
foreach clock $clocks {
    if {![dict exists $clock_limits $clock]} {
        lappend failures "clock $clock has no limits in this check"
        continue
    }
    set port [get_ports $clock]
    set registers [register_clock_pins $clock]
    set macros    [macro_clock_pins $clock]
    if {[llength $registers] == 0} {
        lappend failures "clock $clock reaches no register"
        continue
    }
    if {$check_mode eq "func" && $clock eq "core_clk" && [llength $macros] != $macro_total} {
        lappend failures "core_clk reaches [llength $macros] of the $macro_total macro clock pins"
    }
    set register_arrivals [lmap pin $registers {lindex [clock_arrival $pin $port] 1}]
    set macro_arrivals    [lmap pin $macros {lindex [clock_arrival $pin $port] 1}]
    set arrivals [concat $register_arrivals $macro_arrivals]
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set skew [expr {$high - $low}]

    lassign [dict get $clock_limits $clock] skew_limit insertion_limit
    set result pass
    if {$skew_limit ne "-" && $skew > $skew_limit} {
        set result FAIL
    }
    if {$insertion_limit ne "-" && $high > $insertion_limit} {
        set result FAIL
    }
    if {$skew_limit eq "-" && $insertion_limit eq "-"} {
        set result info
    }
    if {$result eq "FAIL"} {
        lappend failures "clock $clock"
    }
    lappend rows [list $clock [llength $arrivals] $low $mean $high $skew $skew_limit $insertion_limit $result]

    set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
    set detail [format "%s: %d registers %.1f to %.1f ps (mean %.1f)" $clock [llength $registers] \
        [tcl::mathfunc::min {*}$register_arrivals] [tcl::mathfunc::max {*}$register_arrivals] $register_mean]
    if {[llength $macros] > 0} {
        set macro_low  [tcl::mathfunc::min {*}$macro_arrivals]
        set macro_high [tcl::mathfunc::max {*}$macro_arrivals]
        append detail [format ", %d macro clock pins %.1f to %.1f ps (%.1f to %.1f against the register mean)" \
            [llength $macros] $macro_low $macro_high \
            [expr {$macro_low - $register_mean}] [expr {$macro_high - $register_mean}]]
    }
    lappend sink_rows $detail
}

# ---- Report ------------------------------------------------------------------

set out [open $report_file w]
puts $out "# Clock skew and insertion delay, mode $check_mode, corner $check_corner"
puts $out "# database   $check_database ($check_stage)"
puts $out "# extraction $check_parasitics"
puts $out "# arrivals   late rising-edge arrivals at every sink (register and macro clock pins), from the clock port"
puts $out [format "%-6s %-6s %-9s %6s %8s %8s %13s %8s %11s %16s  %s" \
    mode corner clock sinks min_ps mean_ps insertion_ps skew_ps skew_limit insertion_limit result]
foreach row $rows {
    lassign $row clock count low mean high skew skew_limit insertion_limit result
    puts $out [format "%-6s %-6s %-9s %6d %8.1f %8.1f %13.1f %8.1f %11s %16s  %s" \
        $check_mode $check_corner $clock $count $low $mean $high $skew $skew_limit $insertion_limit $result]
}
foreach detail $sink_rows {
    puts $out "# $detail"
}
foreach failure $failures {
    puts $out "# failed: $failure"
}
set verdict [expr {[llength $rows] > 0 && [llength $failures] == 0 ? "PASS" : "FAIL"}]
puts $out "clock_report $check_mode $check_corner: $verdict"
close $out

puts [read [set in [open $report_file]]]
close $in
exit [expr {$verdict eq "PASS" ? 0 : 1}]

# ------------------------------------------------------------------------------
# check_liberty.tcl  every arc of a Liberty view against flat timing
# ------------------------------------------------------------------------------

source flow/config.tcl

set views_dir    [setting FRP_VIEWS_DIR $build_dir/views]
set mode         [setting FRP_CHECK_MODE func]
set corner       [setting FRP_CHECK_CORNER ss]
set library_file [setting FRP_VIEWS_LIB $views_dir/frp_${mode}_$corner.lib]
set report_file  [setting FRP_VIEWS_REPORT $views_dir/check_liberty_${mode}_$corner.rpt]
set arcs_file    [file rootname $report_file].arcs
set final_db     $build_dir/final/frp.odb
set final_spef   $build_dir/eco/frp_eco.spef
set model_sdc    $views_dir/model_$mode.sdc
set corner_tags  {ss SS tt TT ff FF}

set tolerance_ps    1.0
set tolerance_share 0.01

# A fault that stops the comparison still leaves a failing report.
proc stop {message} {
    global report_file mode corner
    set out [open $report_file w]
    puts $out "# $message"
    puts $out "check_liberty $mode $corner: not compared: FAIL"
    close $out
    puts "check_liberty $mode $corner: $message: FAIL"
    exit 1
}

file delete -force $report_file
if {![dict exists $corner_tags $corner]} {
    stop "corner $corner is not one of [dict keys $corner_tags]"
}
foreach file [list $library_file $final_db $final_spef $model_sdc] {
    if {![file readable $file]} {
        stop "$file is missing"
    }
}

# ==============================================================================
# Liberty view
# ==============================================================================

# Every line must be a group header or end, a simple or complex attribute, a
# comment or blank. Templates, pins and timing groups are kept, with each
# timing group's tables; the rest is read past.
set templates [dict create]
set pins      [dict create]
set arcs      {}
set stack     {}
set number    0
set comment   0
set pending   ""

set in [open $library_file]
while {[gets $in text] >= 0} {
    incr number
    if {$comment} {
        if {[set end [string first "*/" $text]] < 0} {
            continue
        }
        set text [string range $text [expr {$end + 2}] end]
        set comment 0
    }
    regsub -all {/\*.*?\*/} $text "" text
    if {[set start [string first "/*" $text]] >= 0} {
        set text [string range $text 0 [expr {$start - 1}]]
        set comment 1
    }
    if {[regexp {\\\s*$} $text]} {
        append pending [regsub {\\\s*$} $text ""]
        continue
    }
    set text "$pending$text"
    set pending ""
    set group [lindex $stack end]
    set in_timing [expr {[llength $stack] > 1 && [lindex $stack end-1 0] eq "timing"}]

    if {[regexp {^\s*$} $text]} {
        continue
    } elseif {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$} $text -> type name]} {
        if {[lindex $group 0] eq "timing"} {
            dict set arc tables $type [dict create template $name]
        }
        lappend stack [list $type $name $number]
        switch -- $type {
            lu_table_template {
                dict set templates $name [dict create]
            }
            pin {
                dict set pins $name [dict create direction ""]
            }
            timing {
                set arc [dict create pin [lindex [lsearch -inline -index 0 $stack pin] 1] \
                             related "" type "" early 0 line $number tables {}]
            }
        }
    } elseif {[regexp {^\s*\}\s*$} $text]} {
        if {[llength $stack] == 0} {
            stop "line $number of [file tail $library_file] closes no group"
        }
        if {[lindex $group 0] eq "timing"} {
            lappend arcs $arc
        }
        set stack [lrange $stack 0 end-1]
    } elseif {[regexp {^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$} $text -> key value]} {
        switch -- [lindex $group 0] {
            lu_table_template {
                dict set templates [lindex $group 1] $key $value
            }
            pin {
                dict set pins [lindex $group 1] $key $value
            }
            timing {
                switch -- $key {
                    related_pin { dict set arc related $value }
                    timing_type { dict set arc type $value }
                    sdf_cond    { dict set arc early 1 }
                }
            }
        }
    } elseif {[regexp {^\s*(\w+)\s*\((.*)\)\s*;\s*$} $text -> key value]} {
        set rows [lmap row [regexp -all -inline {"[^"]*"} $value] {split [string trim $row {" }] ,}]
        if {[lindex $group 0] eq "lu_table_template" && [string match index_* $key]} {
            dict set templates [lindex $group 1] $key [lindex $rows 0]
        } elseif {$in_timing} {
            dict set arc tables [lindex $group 0] $key $rows
        }
    } else {
        stop "line $number of [file tail $library_file] does not parse: [string trim $text]"
    }
}
close $in
if {[llength $stack] != 0 || $pending ne "" || $comment} {
    stop "[file tail $library_file] ends inside a group or comment"
}
if {[llength $arcs] == 0} {
    stop "[file tail $library_file] holds no timing group"
}

# ---- Table lookup ------------------------------------------------------------

# Linear in each variable between the two nearest index points, and past the
# ends along the outer two, as the timer reads a table.
proc axis_position {axis value} {
    set count [llength $axis]
    if {$count < 2} {
        return [list 0 0.0]
    }
    set index 0
    while {$index < $count - 2 && $value > [lindex $axis $index+1]} {
        incr index
    }
    set low  [lindex $axis $index]
    set high [lindex $axis $index+1]
    return [list $index [expr {($value - $low) / ($high - $low)}]]
}

proc interpolate {row position} {
    lassign $position index share
    if {[llength $row] == 1} {
        return [lindex $row 0]
    }
    return [expr {[lindex $row $index] + $share * ([lindex $row $index+1] - [lindex $row $index])}]
}

proc table_value {table variables} {
    global templates
    set template [dict get $table template]
    set values   [dict get $table values]
    if {$template eq "scalar"} {
        return [lindex $values 0 0]
    }
    set positions {}
    set sizes {}
    foreach axis_number {1 2} {
        if {![dict exists $templates $template variable_$axis_number]} {
            break
        }
        set variable [dict get $templates $template variable_$axis_number]
        set axis [expr {[dict exists $table index_$axis_number] ? [lindex [dict get $table index_$axis_number] 0]
                                                                : [dict get $templates $template index_$axis_number]}]
        if {![dict exists $variables $variable]} {
            error "no flat value for $variable"
        }
        lappend positions [axis_position $axis [dict get $variables $variable]]
        lappend sizes [llength $axis]
    }
    if {[llength $positions] == 1} {
        if {[llength $values] != 1 || [llength [lindex $values 0]] != [lindex $sizes 0]} {
            error "table size does not match $template"
        }
        return [interpolate [lindex $values 0] [lindex $positions 0]]
    }
    if {[llength $values] != [lindex $sizes 0]
        || [llength [lsort -unique [lmap row $values {llength $row}]]] != 1
        || [llength [lindex $values 0]] != [lindex $sizes 1]} {
        error "table size does not match $template"
    }
    set column [lmap row $values {interpolate $row [lindex $positions 1]}]
    return [interpolate $column [lindex $positions 0]]
}

# ==============================================================================
# Flat timing of one corner
# ==============================================================================

# The session matches the one that wrote the view: one corner, the model's
# constraints and the final extraction.
set tag [dict get $corner_tags $corner]
define_corners $corner
foreach vt $vt_list {
    dict for {group release} $cell_libraries {
        read_liberty -corner $corner \
            [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$release.lib*]
    }
}
read_liberty -corner $corner $macro_lib
read_db $final_db
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $final_spef

proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

# Clock of each clock port
set port_clock [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set port_clock [get_full_name $source] [get_name $clock]
    }
}

proc clock_port {clock} {
    global port_clock
    return [lindex [dict keys [dict filter $port_clock value $clock]] 0]
}

# Flat values by {pin related_pin timing_type early|late table}
set flat [dict create]

# ---- Constrained ports -------------------------------------------------------

# Ports with a delay, from the resolved constraints
set resolved_sdc [file rootname $report_file].sdc
write_sdc $resolved_sdc
set constrained [dict create]
set statement ""
set in [open $resolved_sdc]
while {[gets $in text] >= 0} {
    if {[regexp {\\\s*$} $text]} {
        append statement [regsub {\\\s*$} $text " "]
        continue
    }
    set statement "$statement$text"
    if {[regexp {^set_(input|output)_delay\s} $statement -> direction]} {
        if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $statement -> clock]
            || ![regexp {\[get_ports \{([^\}]+)\}\]\s*$} $statement -> names]} {
            stop "an $direction delay of the resolved constraints does not parse: $statement"
        }
        foreach name $names {
            dict set constrained $name $clock $direction
        }
    }
    set statement ""
}
close $in

# ---- Setup and hold at the inputs --------------------------------------------

# A constraint at the pin counts from the clock port edge: the late data delay
# from the pin plus the register's setup time, less the early capture clock
# latency, or the late capture clock latency plus the hold time, less the
# early data delay. The worst register of each clock edge gives the arc.
# Derates stay in, because the top applies none to a check.
proc input_checks {port {clocks {}}} {
    global flat
    set name [get_full_name $port]
    foreach {rf delay} {rise max rise min fall max fall min} {
        foreach end [find_timing_paths -${rf}_from $port -path_delay $delay \
                         -group_path_count 1000000 -endpoint_path_count 1] {
            if {![sta::PathEnd_is_check $end]} {
                continue
            }
            set clock [get_name [get_property $end endpoint_clock]]
            if {[llength $clocks] > 0 && $clock ni $clocks} {
                continue
            }
            set points [get_property $end points]
            if {[get_full_name [get_property [lindex $points 0] pin]] ne $name} {
                continue
            }
            set data    [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
            set margin  [ps [sta::PathEnd_margin $end]]
            set latency [ps [sta::PathEnd_target_clk_delay $end]]
            set edge    [expr {[sta::ClockEdge_transition [sta::PathEnd_target_clk_edge $end]] eq "^" ? "rising" : "falling"}]
            set value   [expr {$delay eq "max" ? $data + $margin - $latency : $latency + $margin - $data}]
            set key     [list $name [clock_port $clock] [sta::PathEnd_check_role $end]_$edge late ${rf}_constraint]
            if {![dict exists $flat $key] || $value > [dict get $flat $key]} {
                dict set flat $key $value
            }
        }
    }
}

foreach port [all_inputs] {
    if {![dict exists $port_clock [get_full_name $port]]} {
        input_checks $port
    }
}

# ---- Pulse width and period at the clock ports -------------------------------

# The width that a clock port needs is the clock's high or low time less the
# least pulse width slack of its tree. The model counts it without the
# reconvergence credit of the tree, so the tables are compared with flat
# timing read with the credit turned off. The width with the credit is kept
# to report the model's pessimism.
proc least_pulse_slack {} {
    with_output_to_variable pulse_report {
        report_check_types -min_pulse_width -verbose -max_count 100000000 -digits 4
    }
    set least  [dict create]
    set checks 0
    set clock  ""
    set level  ""
    foreach text [split $pulse_report \n] {
        if {[regexp {^Pin: } $text]} {
            set clock ""
            set level ""
        } elseif {$clock eq "" && [regexp {^\s*[-0-9.]+\s+[-0-9.]+\s+clock (\S+) \((rise|fall) edge\)} $text -> clock]} {
        } elseif {[regexp {^\s*[-0-9.]+\s+required pulse width \((high|low)\)} $text -> level]} {
        } elseif {[regexp {^\s*([-0-9.]+)\s+slack } $text -> slack]} {
            if {$clock eq "" || $level eq ""} {
                stop "a pulse width check names no clock or level"
            }
            set key [list $clock $level]
            if {![dict exists $least $key] || $slack < [dict get $least $key]} {
                dict set least $key $slack
            }
            incr checks
        }
    }
    return [list $checks $least]
}

lassign [least_pulse_slack] credited_checks credited_slack
sta::set_crpr_enabled 0
lassign [least_pulse_slack] pulse_checks pulse_slack
sta::set_crpr_enabled 1
if {$pulse_checks == 0 || $pulse_checks != $credited_checks} {
    stop "pulse width checks read: $pulse_checks without reconvergence credit, $credited_checks with it"
}

set credited [dict create]
dict for {port clock} $port_clock {
    set object [lindex [get_clocks $clock] 0]
    lassign [$object waveform] rise fall
    set high [ps [expr {$fall - $rise}]]
    set low  [expr {[get_property $object period] - $high}]
    foreach {level kind width} [list high rise_constraint $high low fall_constraint $low] {
        set key [list $port $port min_pulse_width late $kind]
        if {[dict exists $pulse_slack [list $clock $level]]} {
            dict set flat $key [expr {$width - [dict get $pulse_slack [list $clock $level]]}]
        }
        if {[dict exists $credited_slack [list $clock $level]]} {
            dict set credited $key [expr {$width - [dict get $credited_slack [list $clock $level]]}]
        }
    }

    with_output_to_variable period_report {report_clock_min_period -clocks [get_clocks $clock]}
    if {[regexp "(?n)^$clock period_min = (\[-0-9.\]+)" $period_report -> period]} {
        foreach kind {rise_constraint fall_constraint} {
            dict set flat [list $port $port minimum_period late $kind] $period
        }
    }
}

# ---- Inputs without a delay --------------------------------------------------

# An input that the mode leaves without a delay on a clock (the asynchronous
# resets in func) still has arcs in the view for that clock, which hold the
# plain pin-to-register timing. It gets a delay of 0 on each such clock, and
# the exceptions that start at it are taken back. Every other check is
# measured by then.
set characterized [dict create]
foreach arc $arcs {
    set name  [dict get $arc pin]
    set clock [expr {[dict exists $port_clock [dict get $arc related]] ? [dict get $port_clock [dict get $arc related]] : ""}]
    if {$clock eq "" || ![regexp {^(setup|hold|recovery|removal)_(rising|falling)$} [dict get $arc type]]
        || [dict exists $constrained $name $clock]} {
        continue
    }
    dict set characterized $name $clock 1
}
dict for {name clocks} $characterized {
    set port [get_ports $name]
    unset_path_exceptions -from $port
    foreach clock [dict keys $clocks] {
        set_input_delay 0 -clock [get_clocks $clock] -add_delay $port
    }
    foreach key [dict keys $flat] {
        if {[lindex $key 0] eq $name && [dict exists $clocks [dict get $port_clock [lindex $key 1]]]} {
            dict unset flat $key
        }
    }
    input_checks $port [dict keys $clocks]
}

# ---- Clock to output and clock latency ---------------------------------------

# The view's delay arcs carry no derate, because the top applies its own to
# them as to any cell's. They are compared with this session once its
# derates are unset.
unset_timing_derate

proc port_slew {name rf side} {
    return [get_property [get_ports $name] slew_${side}_$rf]
}

foreach port [all_outputs] {
    set name [get_full_name $port]
    with_output_to_variable arrival_report {report_arrival -digits 4 $port}
    foreach text [split [string trim $arrival_report] \n] {
        if {![regexp {^\((\S+) ([\^v])\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)$} $text \
                  -> clock mark rise_early rise_late fall_early fall_late]} {
            stop "the arrival report of $name does not parse: $text"
        }
        set edge [ps [lindex [[lindex [get_clocks $clock] 0] waveform] [expr {$mark eq "^" ? 0 : 1}]]]
        set type [expr {$mark eq "^" ? "rising_edge" : "falling_edge"}]
        foreach {rf early late} [list rise $rise_early $rise_late fall $fall_early $fall_late] {
            dict set flat [list $name [clock_port $clock] $type early cell_$rf] [expr {$early - $edge}]
            dict set flat [list $name [clock_port $clock] $type late cell_$rf] [expr {$late - $edge}]
            dict set flat [list $name [clock_port $clock] $type early ${rf}_transition] [port_slew $name $rf min]
            dict set flat [list $name [clock_port $clock] $type late ${rf}_transition] [port_slew $name $rf max]
        }
    }
}

# The earliest early and the latest late latency over the clock's registers,
# macros included, for each edge at the port.
dict for {port clock} $port_clock {
    with_output_to_variable latency_report {report_clock_latency -clock [get_clocks $clock] -digits 4}
    set section ""
    foreach text [split $latency_report \n] {
        if {[regexp {^(rise|fall) -> (rise|fall)$} $text -> section]} {
        } elseif {$section ne "" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $text -> early late]} {
            foreach {type value pick} [list min_clock_tree_path $early min max_clock_tree_path $late max] {
                set key [list $port "" $type late cell_$section]
                if {[dict exists $flat $key]} {
                    set value [tcl::mathfunc::$pick $value [dict get $flat $key]]
                }
                dict set flat $key $value
            }
            set section ""
        }
    }
}

# ==============================================================================
# Comparison
# ==============================================================================

# Tables are read at the flat session's slews, and at the constraints' load
# on an output plus the view's own pin capacitance, as the top counts it.
proc table_variables {arc kind} {
    global pins
    set name     [dict get $arc pin]
    set related  [expr {[dict get $arc related] eq "" ? $name : [dict get $arc related]}]
    set type     [dict get $arc type]
    set rf       [expr {[string match {*fall*} $kind] ? "fall" : "rise"}]
    set clock_rf [expr {[string match {*_falling} $type] || $type eq "falling_edge" ? "fall" : "rise"}]
    set side     [expr {[dict get $arc early] || [regexp {^(hold|removal)_} $type] ? "min" : "max"}]
    if {$type in {min_clock_tree_path max_clock_tree_path min_pulse_width minimum_period}} {
        set clock_rf $rf
    }
    set variables [dict create \
        related_pin_transition     [port_slew $related $clock_rf $side] \
        input_net_transition       [port_slew $related $clock_rf $side] \
        constrained_pin_transition [port_slew $name $rf $side]]
    set pin [dict get $pins $name]
    if {[dict get $pin direction] eq "output"} {
        set port     [get_ports $name]
        set external [sta::capacitance_sta_ui [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]]
        set own      [expr {[dict exists $pin ${rf}_capacitance] ? [dict get $pin ${rf}_capacitance] : [dict get $pin capacitance]}]
        dict set variables total_output_net_capacitance [expr {$external + $own}]
    }
    return $variables
}

proc group_of {name} {
    global port_clock
    if {[dict exists $port_clock $name]} {
        return clocks
    } elseif {[regexp {^rx_(data|valid)\d} $name]} {
        return lanes
    } elseif {[regexp {^scan_} $name]} {
        return scan
    }
    return core
}

# Clock tree paths name no related pin
proc table_key {arc kind} {
    set related [expr {[dict get $arc type] in {min_clock_tree_path max_clock_tree_path} ? "" : [dict get $arc related]}]
    return [list [dict get $arc pin] $related [dict get $arc type] [expr {[dict get $arc early] ? "early" : "late"}] $kind]
}

# ---- Each table of each arc --------------------------------------------------

set rows      {}
set outside   {}
set missing   {}
set compared  0
set tables    0
set worst     [dict create]
set arc_count [dict create]
set view_keys [dict create]
set pessimism {}
foreach arc $arcs {
    set group [group_of [dict get $arc pin]]
    dict incr arc_count $group
    dict for {kind table} [dict get $arc tables] {
        incr tables
        set key   [table_key $arc $kind]
        set label "[dict get $arc pin] [expr {[dict get $arc related] eq "" ? "-" : [dict get $arc related]}] [lrange $key 2 end]"
        dict set view_keys $key 1
        if {![dict exists $flat $key]} {
            lappend missing "$label: no flat value (line [dict get $arc line])"
            continue
        }
        if {[catch {table_value $table [table_variables $arc $kind]} model]} {
            lappend missing "$label: $model (line [dict get $arc line])"
            continue
        }
        set value [dict get $flat $key]
        set error [expr {abs($model - $value)}]
        set limit [expr {max($tolerance_ps, $tolerance_share * abs($value))}]
        incr compared
        lappend rows [format "%-60s %10.2f %10.2f %8.2f  %s" $label $model $value $error \
                          [expr {$error > $limit ? "outside" : "within"}]]
        if {![dict exists $worst $group] || $error > [lindex [dict get $worst $group] 0]} {
            dict set worst $group [list $error $label]
        }
        if {$error > $limit} {
            lappend outside [format "%s: view %.2f ps, flat %.2f ps" $label $model $value]
        }
        if {[dict exists $credited $key]} {
            set credit [expr {$model - [dict get $credited $key]}]
            lappend pessimism [format "%s %s: view %.2f ps, flat with reconvergence credit %.2f ps, view %.2f ps %s" \
                [dict get $arc pin] [dict get {rise_constraint high fall_constraint low} $kind] $model \
                [dict get $credited $key] [expr {abs($credit)}] [expr {$credit < -0.005 ? "optimistic" : "pessimistic"}]]
        }
    }
}

# ---- Arcs that the constraints call for --------------------------------------

# Each port with a delay in the constraints, and each clock port, must have
# in the view every table that flat timing gives it: a register's setup and
# hold for an input, early and late clock-to-output for an output, latency,
# pulse width and period for a clock. A delay on a port that no flat path
# passes calls for none, and the port is listed with its case value.
set flat_keys [dict create]
foreach key [dict keys $flat] {
    dict lappend flat_keys [lindex $key 0] $key
}
proc timed_here {name related} {
    global characterized port_clock
    return [expr {![dict exists $port_clock $related] || ![dict exists $characterized $name [dict get $port_clock $related]]}]
}

set called  0
set offered 0
set absent  {}
set untimed {}
foreach key [dict keys $view_keys] {
    set name [lindex $key 0]
    if {([dict exists $constrained $name] || [dict exists $port_clock $name]) && [timed_here $name [lindex $key 1]]} {
        incr offered
    }
}
foreach name [lsort -unique [concat [dict keys $constrained] [dict keys $port_clock]]] {
    if {![dict exists $flat_keys $name]} {
        set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $name]]]
        lappend untimed [expr {$value in {0 1} ? "$name (held at $value)" : "$name (no path)"}]
        continue
    }
    foreach key [dict get $flat_keys $name] {
        if {![timed_here $name [lindex $key 1]]} {
            continue
        }
        incr called
        if {![dict exists $view_keys $key]} {
            lappend absent "[join $key { }]: in flat timing, not in the view"
        }
    }
}

# A flat path from an input straight to an output would need a combinational
# arc, which no view of this block has.
set through [llength [find_timing_paths -from [all_inputs] -to [all_outputs] -unconstrained \
                          -path_delay max -group_path_count 10 -endpoint_path_count 1]]
if {$through > 0} {
    lappend absent "$through input-to-output paths in flat timing, no combinational arc in the view"
}

# ==============================================================================
# Report
# ==============================================================================

set failures [expr {[llength $outside] + [llength $missing] + [llength $absent]}]
set verdict  [expr {$failures == 0 && $compared > 0 && $compared == $tables && $called > 0 && $offered == $called
                     ? "PASS" : "FAIL"}]
set largest  [tcl::mathfunc::max 0.0 {*}[lmap item [dict values $worst] {lindex $item 0}]]

set out [open $arcs_file w]
puts $out [format "%-60s %10s %10s %8s  %s" "pin related type side table" "view ps" "flat ps" "diff ps" result]
puts $out [join $rows \n]
close $out

set out [open $report_file w]
puts $out "# [file tail $library_file] against flat timing, mode $mode, corner $corner"
puts $out "# layout      $final_db, $final_spef"
puts $out "# tolerance   $tolerance_ps ps or [expr {100 * $tolerance_share}]% of the flat value, whichever is larger"
puts $out "# derates     in setup, hold, pulse width and period; out of clock-to-output and latency"
puts $out [format "# %-8s %6s %14s  %s" group arcs "worst diff ps" at]
foreach group {lanes core scan clocks} {
    if {[dict exists $arc_count $group]} {
        lassign [expr {[dict exists $worst $group] ? [dict get $worst $group] : {0.0 none}}] error label
        puts $out [format "# %-8s %6d %14.2f  %s" $group [dict get $arc_count $group] $error $label]
    }
}
puts $out "# pulse width checks read: $pulse_checks, compared without reconvergence credit as the model counts them"
foreach line $pessimism {
    puts $out "# note: $line"
}
puts $out "# inputs given a delay for their arcs: [expr {[dict size $characterized] ? [join [dict keys $characterized] {, }] : {none}}]"
puts $out "# constrained ports that no flat path passes: [expr {[llength $untimed] ? [join $untimed {, }] : {none}}]"
puts $out "# tables called for by the constraints: $called, in the view: $offered, absent: [llength $absent]"
foreach line [concat $missing $absent $outside] {
    puts $out "# outside: $line"
}
puts $out [format "check_liberty %s %s: %d arcs, %d of %d tables compared, %d outside, worst difference %.2f ps: %s" \
               $mode $corner [llength $arcs] $compared $tables $failures $largest $verdict]
close $out

set in [open $report_file]
puts [read $in]
close $in
exit [expr {$verdict eq "PASS" ? 0 : 1}]

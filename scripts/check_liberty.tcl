# ------------------------------------------------------------------------------
# check_liberty.tcl  lane arcs of a Liberty view against flat timing
# ------------------------------------------------------------------------------

source flow/config.tcl

set views_dir    [setting FRP_VIEWS_DIR $build_dir/views]
set corner       [setting FRP_CHECK_CORNER ss]
set library_file [setting FRP_VIEWS_LIB $views_dir/frp_func_$corner.lib]
set report_file  [setting FRP_VIEWS_REPORT $views_dir/check_liberty_$corner.rpt]
set corner_tags  {ss SS tt TT ff FF}

# ---- Flat timing of one corner -----------------------------------------------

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
read_db $build_dir/final/frp.odb
set ::clock_tree_built 1
read_sdc $views_dir/model_func.sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $build_dir/eco/frp_eco.spef

# ---- Liberty constraints at zero slew ----------------------------------------

# The first entry of each table holds the constraint at ideal slews, which
# the flat session sees at its undriven ports. Rise and fall data each have
# a table, and the worse one is compared.
set constraint [dict create]
set pin ""
set type ""
set in [open $library_file]
while {[gets $in line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set type ""
    } elseif {[regexp {^\s*bus\(} $line]} {
        set pin ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {$pin ne "" && $type in {setup_rising hold_rising}
              && [regexp {^\s*values\("\s*([-0-9.eE+]+)} $line -> value]} {
        set key [list $pin $type]
        if {![dict exists $constraint $key] || $value > [dict get $constraint $key]} {
            dict set constraint $key $value
        }
    }
}
close $in

# ---- Comparison --------------------------------------------------------------

# The flat constraint at the pin is the period less the input delay, the
# clock uncertainty and the slack for setup, and the input delay less the
# uncertainty and the slack for hold.
set period       1000.0
set input_late    750.0
set input_early   250.0
set setup_margin   30.0
set hold_margin     8.0
set tolerance_ps    1.0
set tolerance_share 0.01

set compared 0
set outside  {}
set worst    0.0
foreach port [get_ports {rx_data* rx_valid*}] {
    set name [get_full_name $port]
    foreach {type delay} {setup_rising max hold_rising min} {
        set path [lindex [find_timing_paths -from $port -path_delay $delay] 0]
        if {$path eq ""} {
            lappend outside "$name $type: no flat path"
            continue
        }
        set slack [get_property $path slack]
        set flat [expr {$type eq "setup_rising" ? $period - $input_late - $setup_margin - $slack
                                                : $input_early - $hold_margin - $slack}]
        if {![dict exists $constraint [list $name $type]]} {
            lappend outside "$name $type: not in the view"
            continue
        }
        set model [dict get $constraint [list $name $type]]
        set error [expr {abs($model - $flat)}]
        set worst [expr {max($worst, $error)}]
        incr compared
        if {$error > max($tolerance_ps, $tolerance_share * abs($flat))} {
            lappend outside [format "%s %s: view %.2f ps, flat %.2f ps" $name $type $model $flat]
        }
    }
}

set out [open $report_file w]
puts $out "# Lane setup and hold of [file tail $library_file] against flat timing, corner $corner"
puts $out "# tolerance  $tolerance_ps ps or [expr {100 * $tolerance_share}]% of the flat value, whichever is larger"
foreach line [lrange $outside 0 19] {
    puts $out "# outside: $line"
}
set verdict [expr {$compared == 264 && [llength $outside] == 0 ? "PASS" : "FAIL"}]
puts $out [format "check_liberty %s: %d of 264 arcs compared, %d outside, worst difference %.2f ps: %s" \
               $corner $compared [llength $outside] $worst $verdict]
close $out
puts [read [set in [open $report_file]]]
close $in
exit [expr {$verdict eq "PASS" ? 0 : 1}]

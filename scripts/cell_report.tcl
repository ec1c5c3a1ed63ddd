# ------------------------------------------------------------------------------
# cell_report.tcl  threshold voltage shares and utilization
# ------------------------------------------------------------------------------

source flow/config.tcl

set slvt_limit         0.28

set def_file    [setting FRP_CHECK_DEF ""]
set database    [setting FRP_CHECK_DB $place_dir/frp_placed.odb]
if {$def_file ne ""} {
    set database $def_file
}
set stage       [setting FRP_CHECK_STAGE [file rootname [file tail $database]]]
set report_dir  [setting FRP_REPORT_DIR $build_dir/reports]
set report_file [setting FRP_CELL_REPORT $report_dir/cell_report_$stage.rpt]
file mkdir $report_dir

if {![file readable $database]} {
    error "layout $database is missing"
}

# ---- Layout ------------------------------------------------------------------

# A DEF is read on the kit's LEF and any extra LEF named, so that the layout
# handed to sign-off can be checked as it is.
if {$def_file ne ""} {
    read_lef $tech_lef
    foreach vt $vt_list {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $macro_lef
    foreach lef [setting FRP_CHECK_LEF ""] {
        read_lef $lef
    }
    read_def $def_file
} else {
    read_db $database
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

# ---- Cells by threshold voltage ----------------------------------------------

# Fill cells come in every Vt, and a layout holds about twice as many of them
# as logic cells. A cell is taken as physical by its LEF class or by having
# no signal pin, never by its name alone, because a fill master that the
# name patterns miss would otherwise land in the Vt counts. A physical cell
# without a fill, decap or tap name fails the check, since the netlists
# written by the flow drop physical cells by name.
set physical_classes {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP*}
set physical_names   {FILLER* DECAP* TAPCELL*}

proc physical_master {master} {
    global physical_classes
    foreach pattern $physical_classes {
        if {[string match $pattern [$master getType]]} {
            return 1
        }
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            return 0
        }
    }
    return 1
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set counts   [dict create L 0 R 0 SL 0]
set fills    [dict create L 0 R 0 SL 0]
set areas    [dict create cells 0.0 taps 0.0 macros 0.0]
set unknown  {}
set misnamed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        dict set areas macros [expr {[dict get $areas macros] + $area}]
        continue
    }
    set vt ""
    regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt

    set physical [physical_master $master]
    set fill_name [matches_any $name $physical_names]
    if {$physical != $fill_name} {
        if {$physical} {
            lappend misnamed $name
        } else {
            lappend unknown $name
        }
        continue
    }

    # Taps occupy rows and count toward utilization, fill and decaps do not.
    if {$physical} {
        if {[string match CORE_WELLTAP [$master getType]]} {
            dict set areas taps [expr {[dict get $areas taps] + $area}]
        } elseif {$vt ne ""} {
            dict incr fills $vt
        }
        continue
    }
    if {$vt eq ""} {
        lappend unknown $name
        continue
    }
    dict incr counts $vt
    dict set areas cells [expr {[dict get $areas cells] + $area}]
}

set cell_count [tcl::mathop::+ {*}[dict values $counts]]
set failures {}
if {$cell_count == 0} {
    lappend failures "no standard cell in $database"
    set cell_count 1
}
if {[llength $unknown] > 0} {
    lappend failures "[llength $unknown] cells of no known threshold voltage or class, such as [lindex $unknown 0]"
}
if {[llength $misnamed] > 0} {
    lappend failures "[llength $misnamed] physical cells without a fill, decap or tap name, such as\
                      [lindex $misnamed 0], were left out of the Vt counts"
}

set shares [dict map {vt count} $counts {expr {double($count) / $cell_count}}]
if {[dict get $shares SL] > $slvt_limit} {
    lappend failures "SLVT share above [expr {100 * $slvt_limit}]%"
}

# ---- Utilization -------------------------------------------------------------

# The starting target of 56% is the synthesized netlist and the macros over
# the core, which the floorplan check holds. The scan swap, taps, buffers and
# clock trees add to it, so every stage here reports the figure only.
set used_area   [tcl::mathop::+ {*}[dict values $areas]]
set utilization [expr {$used_area / $core_area}]

# ---- Report ------------------------------------------------------------------

set out [open $report_file w]
puts $out "# Cells and utilization"
puts $out "# layout $database ($stage)"
puts $out [format "%-30s %12s %12s  %s" item figure limit result]
foreach {vt label} {SL SLVT L LVT R RVT} {
    set limit  [expr {$vt eq "SL" ? [format "%.1f%%" [expr {100 * $slvt_limit}]] : "-"}]
    set result [expr {$vt eq "SL" ? ([dict get $shares SL] > $slvt_limit ? "FAIL" : "pass") : "info"}]
    puts $out [format "%-30s %11.2f%% %12s  %s" "$label share" [expr {100 * [dict get $shares $vt]}] $limit $result]
}
foreach {vt label} {SL SLVT L LVT R RVT} {
    puts $out [format "%-30s %12d %12s  %s" "$label cells" [dict get $counts $vt] - info]
}
foreach {vt label} {SL SLVT L LVT R RVT} {
    puts $out [format "%-30s %12d %12s  %s" "$label fill cells, not counted" [dict get $fills $vt] - info]
}
puts $out [format "%-30s %12d %12d  %s" "physical cells misnamed" [llength $misnamed] 0 \
               [expr {[llength $misnamed] > 0 ? "FAIL" : "pass"}]]
puts $out [format "%-30s %12.1f %12s  %s" "cell area um2" [dict get $areas cells] - info]
puts $out [format "%-30s %12.1f %12s  %s" "tap area um2" [dict get $areas taps] - info]
puts $out [format "%-30s %12.1f %12s  %s" "macro area um2" [dict get $areas macros] - info]
puts $out [format "%-30s %12.1f %12s  %s" "core area um2" $core_area - info]
puts $out [format "%-30s %11.2f%% %12s  %s" utilization [expr {100 * $utilization}] - info]
foreach failure $failures {
    puts $out "# failed: $failure"
}
set verdict [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
puts $out "cell_report $stage: $verdict"
close $out

puts [read [set in [open $report_file]]]
close $in
exit [expr {$verdict eq "PASS" ? 0 : 1}]

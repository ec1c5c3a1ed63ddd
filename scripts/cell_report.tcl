# ------------------------------------------------------------------------------
# cell_report.tcl  threshold voltage shares and utilization
# ------------------------------------------------------------------------------

source flow/config.tcl

set slvt_limit         0.28

set database    [setting FRP_CHECK_DB $place_dir/frp_placed.odb]
set stage       [setting FRP_CHECK_STAGE [file rootname [file tail $database]]]
set report_dir  [setting FRP_REPORT_DIR $build_dir/reports]
set report_file [setting FRP_CELL_REPORT $report_dir/cell_report_$stage.rpt]
file mkdir $report_dir

if {![file readable $database]} {
    error "database $database is missing"
}
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

# ---- Cells by threshold voltage ----------------------------------------------

# Taps and fillers are physical only and are left out of the cell count,
# but taps occupy rows and count toward utilization.
set counts  [dict create L 0 R 0 SL 0]
set areas   [dict create cells 0.0 taps 0.0 macros 0.0]
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        dict set areas macros [expr {[dict get $areas macros] + $area}]
        continue
    }
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    if {[string match TAPCELL* $name]} {
        dict set areas taps [expr {[dict get $areas taps] + $area}]
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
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
    lappend failures "[llength $unknown] cells of no known threshold voltage, such as [lindex $unknown 0]"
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
puts $out "# database $database ($stage)"
puts $out [format "%-24s %12s %12s  %s" item figure limit result]
foreach {vt label} {SL SLVT L LVT R RVT} {
    set limit  [expr {$vt eq "SL" ? [format "%.1f%%" [expr {100 * $slvt_limit}]] : "-"}]
    set result [expr {$vt eq "SL" ? ([dict get $shares SL] > $slvt_limit ? "FAIL" : "pass") : "info"}]
    puts $out [format "%-24s %11.2f%% %12s  %s" "$label share" [expr {100 * [dict get $shares $vt]}] $limit $result]
}
foreach {vt label} {SL SLVT L LVT R RVT} {
    puts $out [format "%-24s %12d %12s  %s" "$label cells" [dict get $counts $vt] - info]
}
puts $out [format "%-24s %12.1f %12s  %s" "cell area um2" [dict get $areas cells] - info]
puts $out [format "%-24s %12.1f %12s  %s" "tap area um2" [dict get $areas taps] - info]
puts $out [format "%-24s %12.1f %12s  %s" "macro area um2" [dict get $areas macros] - info]
puts $out [format "%-24s %12.1f %12s  %s" "core area um2" $core_area - info]
puts $out [format "%-24s %11.2f%% %12s  %s" utilization [expr {100 * $utilization}] - info]
foreach failure $failures {
    puts $out "# failed: $failure"
}
set verdict [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
puts $out "cell_report $stage: $verdict"
close $out

puts [read [set in [open $report_file]]]
close $in
exit [expr {$verdict eq "PASS" ? 0 : 1}]

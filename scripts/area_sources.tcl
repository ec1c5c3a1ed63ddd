# ------------------------------------------------------------------------------
# area_sources.tcl  standard-cell area by source at each stage
# ------------------------------------------------------------------------------

source flow/config.tcl

set stage_files {
    floorplan floorplan/frp_floorplan.odb
    place     place/frp_placed.odb
    cts       cts/frp_cts.odb
    route     route/frp_routed.odb
    eco       eco/frp_eco.odb
    final     final/frp.odb
}
set stages      [dict keys $stage_files]
set area_build  [setting FRP_AREA_BUILD build/frp_b0]
set stage       [setting FRP_AREA_STAGE report]
set work_dir    [setting FRP_AREA_DIR $area_build/reports/area_sources]
set report_file [setting FRP_AREA_REPORT $work_dir/area_sources.rpt]
set target_core [setting FRP_AREA_TARGET_CORE ""]
set ident_cells [setting FRP_IDENT_CELLS {u_config.u_ident.gen_bit[%d]}]
file mkdir $work_dir

if {$stage ne "report" && ![dict exists $stage_files $stage]} {
    error "stage $stage is not one of $stages or report"
}

# ---- Rows --------------------------------------------------------------------

set rows {
    synthesized  "synthesized logic, at its synthesis cells"
    scan_swap    "scan swap, DFFHQN to SDFH"
    resized      "resizing of synthesized cells"
    ident        "IDENT tie cells"
    repair_place "repair buffers and inverters, placement"
    repair_cts   "repair buffers and inverters, clock tree stage"
    repair_route "repair buffers and inverters, routing stage"
    repair_eco   "repair buffers and inverters, ECO stage"
    tie_copies   "tie cell copies from repair"
    remapped     "logic remapped by repair"
    clock_gates  "clock gates from synthesis"
    clock_tree   "clock tree buffers"
    scan_clock   "scan clock delay to the lane muxes"
    lane_delay   "lane data delay buffers"
    hold         "hold buffers, functional"
    hold_shift   "hold buffers, shift only"
    port         "port buffers"
    scan_out     "scan-out buffers"
    spares       "spare cells"
    spare_ties   "spare tie cells"
    taps         "tap cells"
    end_caps     "end caps"
}

# ---- Stage database ----------------------------------------------------------

# Physical cells by the rule of the cell report: LEF class, or no signal pin
proc physical_master {master} {
    foreach pattern {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP*} {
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

proc master_area {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

proc read_list {file} {
    set names [dict create]
    set in [open $file]
    while {[gets $in line] >= 0} {
        dict set names [lindex $line 0] [lindex $line 1]
    }
    close $in
    return $names
}

# A hold buffer drives shift paths alone when every end in its fanout is an
# SI pin or a scan_out port, as in the hold buffer report.
proc shift_only {name} {
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction==output"]
    set ends [get_fanout -from $outputs -endpoints_only]
    if {[llength $ends] == 0} {
        return 0
    }
    foreach pin $ends {
        if {[get_property $pin is_port]} {
            if {![string match scan_out* [get_full_name $pin]]} {
                return 0
            }
        } elseif {[get_property $pin lib_pin_name] ne "SI"
                  || ![string match SDF* [get_property [$pin instance] ref_name]]} {
            return 0
        }
    }
    return 1
}

if {$stage ne "report"} {
    set input_database $area_build/[dict get $stage_files $stage]
    if {![file readable $input_database]} {
        error "no $stage database at $input_database"
    }
    source flow/setup.tcl

    set block [ord::get_db_block]
    set db    [ord::get_db]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

    # Cells of the earlier stages, so that a repair cell is counted at the
    # stage that added it. The floorplan's cells are the synthesized ones.
    set earlier [lrange $stages 0 [expr {[lsearch $stages $stage] - 1}]]
    set seen [dict create]
    foreach previous $earlier {
        dict set seen $previous [read_list $work_dir/$previous.cells]
    }
    set ident_prefix [string map {\\ {}} [lindex [split $ident_cells "\["] 0]]

    # Area and count of each row
    set sums [dict create]
    foreach {row label} $rows {
        dict set sums $row [list 0.0 0]
    }
    proc add {row area} {
        global sums
        lassign [dict get $sums $row] total count
        dict set sums $row [list [expr {$total + $area}] [incr count]]
    }

    set measured    0.0
    set macro_area  0.0
    set synth_total 0.0
    set unknown     {}
    set cells       [open $work_dir/$stage.cells w]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$inst getName]
        set plain  [string map {\\ {}} $name]
        set cell   [$master getName]
        set area   [master_area $master]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[physical_master $master] && [$master getType] ne "CORE_WELLTAP"} {
            continue
        }
        puts $cells [list $name $cell]
        set measured [expr {$measured + $area}]

        # Taps and end caps by name
        if {[$master getType] eq "CORE_WELLTAP"} {
            add [expr {[string match TAP_* $name] ? "taps" : "end_caps"}] $area
            continue
        }
        if {[string match spare_* $name]} {
            add [expr {[string match *_tie $name] ? "spare_ties" : "spares"}] $area
            continue
        }

        # Synthesized cells count at the master that synthesis gave them, so
        # the scan swap is undone for the flops that it rebuilt.
        if {$stage eq "floorplan" || [dict exists $seen floorplan $name]} {
            set reference $cell
            if {$stage ne "floorplan"} {
                set reference [dict get $seen floorplan $name]
            }
            set origin $reference
            if {[regexp {^SDF([HL])x([0-9])_ASAP7_75t_(.+)$} $reference -> edge drive vt]} {
                set origin DFF${edge}QNx${drive}_ASAP7_75t_$vt
            }
            set origin_area    [master_area [$db findMaster $origin]]
            set reference_area [master_area [$db findMaster $reference]]
            set synth_total    [expr {$synth_total + $origin_area}]
            if {[string first $ident_prefix $plain] == 0 && [string match TIE* $cell]} {
                add ident $area
            } elseif {[string match ICG* $origin]} {
                add clock_gates $area
            } else {
                add synthesized $origin_area
                if {$reference ne $origin} {
                    add scan_swap [expr {$reference_area - $origin_area}]
                }
                if {$cell ne $reference} {
                    add resized [expr {$area - $reference_area}]
                }
            }
            continue
        }

        # Cells of the later stages, by the names that each step gives
        if {[regexp {^hold[0-9]+$} $name] || [string match HB*xp67_ASAP7_75t_* $cell]} {
            add [expr {[shift_only $name] ? "hold_shift" : "hold"}] $area
        } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
            add port $area
        } elseif {[regexp {^scan_out_buffer_[0-9]+$} $name]} {
            add scan_out $area
        } elseif {[string match clkbuf_* $name]} {
            add clock_tree $area
        } elseif {[regexp {^lane_scan_delay[0-9]*$} $name]} {
            add scan_clock $area
        } elseif {[regexp {^lane[0-3]_data_delay[0-9]*$} $name]} {
            add lane_delay $area
        } elseif {[string match TIE* $cell]} {
            add tie_copies $area
        } elseif {[regexp {^remap[0-9]+$} $name]} {
            add remapped $area
        } elseif {[regexp {^(BUF|INV|CKINV)} $cell]} {
            set added_at $stage
            foreach previous $earlier {
                if {[dict exists $seen $previous $name]} {
                    set added_at $previous
                    break
                }
            }
            add repair_$added_at $area
        } else {
            lappend unknown "$name ($cell)"
        }
    }
    close $cells
    if {[llength $unknown] > 0} {
        error "[llength $unknown] cells of no class at $stage, such as [lindex $unknown 0]"
    }

    # The floorplan's synthesized cells must come to the area that the
    # floorplan report measured on the netlist before the scan swap.
    if {$stage eq "floorplan"} {
        set floorplan_report [setting FRP_AREA_FLOORPLAN_REPORT $area_build/floorplan/floorplan.rpt]
        set in [open $floorplan_report]
        set reported ""
        regexp -line {^cell_area\s+([0-9.]+) um2} [read $in] -> reported
        close $in
        if {$reported eq ""} {
            error "no cell_area line in $floorplan_report"
        }
        if {abs($synth_total - $reported) > 0.05} {
            error [format "the synthesized cells come to %.2f um2, the floorplan report gives %s um2" \
                       $synth_total $reported]
        }
    }

    # Sums of the stage
    set out [open $work_dir/$stage.sums w]
    dict for {row value} $sums {
        puts $out [list $row {*}$value]
    }
    puts $out [list measured $measured]
    puts $out [list macros $macro_area]
    puts $out [list core $core_area]
    puts $out [list synthesis $synth_total]
    close $out
    puts [format "area sources: %s, %.2f um2 of standard cells" $stage $measured]
    exit
}

# ---- Stages read -------------------------------------------------------------

foreach stage $stages {
    set file $work_dir/$stage.sums
    if {![file readable $file]} {
        error "no sums of stage $stage at $file"
    }
    set in [open $file]
    while {[gets $in line] >= 0} {
        dict set table $stage [lindex $line 0] [lrange $line 1 end]
    }
    close $in
    foreach {row label} $rows {
        if {![dict exists $table $stage $row]} {
            error "stage $stage has no row $row in $file"
        }
    }
}

# ---- Sum checks --------------------------------------------------------------

# Every stage's rows must come to its standard-cell area measured apart.
proc row_sum {stage} {
    global table rows
    set total 0.0
    foreach {row label} $rows {
        set total [expr {$total + [lindex [dict get $table $stage $row] 0]}]
    }
    return $total
}
foreach stage $stages {
    set difference [expr {[row_sum $stage] - [dict get $table $stage measured]}]
    if {abs($difference) > 0.005} {
        error [format "the rows of stage %s miss its measured area by %.3f um2" $stage $difference]
    }
}

set first [lindex $stages 0]
set last  [lindex $stages end]
set growth_sum 0.0
foreach {row label} $rows {
    set growth_sum [expr {$growth_sum + [lindex [dict get $table $last $row] 0] - [lindex [dict get $table $first $row] 0]}]
}
set measured_growth [expr {[dict get $table $last measured] - [dict get $table $first measured]}]
set difference [expr {$growth_sum - $measured_growth}]
if {abs($difference) > 0.005} {
    error [format "the growth by rows, %.3f um2, misses the measured growth, %.3f um2" $growth_sum $measured_growth]
}

# ---- Table -------------------------------------------------------------------

set target_area ""
if {[llength $target_core] == 2} {
    set target_area [expr {[lindex $target_core 0] * [lindex $target_core 1]}]
}
proc points {area} {
    global target_area
    if {$target_area eq ""} {
        return -
    }
    return [format %.2f [expr {100 * $area / $target_area}]]
}

set out [open $report_file w]
puts $out "# Generated by scripts/area_sources.tcl (make area-sources) from the stage databases of $area_build"
puts $out "# Standard-cell area in um2 by source. Synthesized cells are those of the floorplan database,"
puts $out "# counted at their synthesis masters, and later cells by the names of the step that adds them."
if {$target_area ne ""} {
    puts $out [format "# Points are percent of a core of %s x %s um (%.1f um2), for the growth and for the area at %s." \
                   {*}$target_core $target_area $last]
}
puts $out ""

set stage_header ""
foreach stage $stages {
    append stage_header [format " %9s" $stage]
}
puts $out [format "%-46s%s %7s %9s %7s %8s" source $stage_header cells growth points at_$last]
foreach {row label} $rows {
    set line [format "%-46s" $label]
    foreach stage $stages {
        append line [format " %9.2f" [lindex [dict get $table $stage $row] 0]]
    }
    set growth [expr {[lindex [dict get $table $last $row] 0] - [lindex [dict get $table $first $row] 0]}]
    lassign [dict get $table $last $row] area count
    append line [format " %7d %9.2f %7s %8s" $count $growth [points $growth] [points $area]]
    puts $out $line
}

set line [format "%-46s" "standard cells, taps included"]
foreach stage $stages {
    append line [format " %9.2f" [dict get $table $stage measured]]
}
append line [format " %7s %9.2f %7s %8s" - $measured_growth [points $measured_growth] \
                 [points [dict get $table $last measured]]]
puts $out $line
foreach {key label} {macros "macros" core "core area"} {
    set line [format "%-46s" $label]
    foreach stage $stages {
        append line [format " %9.2f" [dict get $table $stage $key]]
    }
    puts $out $line
}

# Utilization as the cell report figures it: cells, taps and macros over
# the core, and the same without taps
puts $out ""
puts $out [format "%-46s%s" utilization $stage_header]
foreach {label with_taps} {"cells and macros, without taps" 0 "cells, taps and macros" 1} {
    set line [format "%-46s" $label]
    foreach stage $stages {
        set used [expr {[dict get $table $stage measured] + [dict get $table $stage macros]}]
        if {!$with_taps} {
            set used [expr {$used - [lindex [dict get $table $stage taps] 0] - [lindex [dict get $table $stage end_caps] 0]}]
        }
        append line [format " %8.2f%%" [expr {100 * $used / [dict get $table $stage core]}]]
    }
    puts $out $line
}

# ---- Against the target ------------------------------------------------------

# The floorplan check holds the synthesis area, the macros and the spares
# to the utilization target. Everything else is added on top of it.
set synthesis [dict get $table $first synthesis]
set spare_area 0.0
foreach row {spares spare_ties} {
    set spare_area [expr {$spare_area + [lindex [dict get $table $last $row] 0]}]
}
set target_figure [expr {($synthesis + $spare_area + [dict get $table $last macros]) / [dict get $table $last core]}]
set added [expr {[dict get $table $last measured] - $synthesis - $spare_area}]

puts $out ""
puts $out [format "%-46s %9.2f um2" "synthesis area at the floorplan" $synthesis]
puts $out [format "%-46s %9.2f um2" "spares and their tie cells" $spare_area]
puts $out [format "%-46s %8.2f%%" "synthesis, spares and macros over the core" [expr {100 * $target_figure}]]
puts $out [format "%-46s %9.2f um2, %s points" "added to them by $last" $added [points $added]]
puts $out [format "%-46s %9.2f um2, %s points" "growth $first to $last, sum of the rows" $growth_sum [points $growth_sum]]
puts $out [format "%-46s %9.2f um2" "growth $first to $last, measured" $measured_growth]
puts $out [format "%-46s %9.3f um2" "difference" $difference]
close $out

puts [read [set in [open $report_file]]]
close $in

# ------------------------------------------------------------------------------
# check_session.tcl  one-corner timing session for the own checks
# ------------------------------------------------------------------------------

source flow/config.tcl

set check_corner [setting FRP_CHECK_CORNER ss]
set check_mode   [setting FRP_CHECK_MODE func]
set report_dir   [setting FRP_REPORT_DIR $build_dir/reports]
file mkdir $report_dir

# The flow repairs at SS and FF. A check may also read TT, as sign-off does.
set check_corners {ss SS tt TT ff FF}
if {![dict exists $check_corners $check_corner]} {
    error "corner $check_corner is not one of [dict keys $check_corners]"
}
set corner_tag [dict get $check_corners $check_corner]
set mode_sdc   [dict get {func constraints/frp_func.sdc shift constraints/frp_shift.sdc} $check_mode]

# ---- Database ----------------------------------------------------------------

# The latest stage is taken whose database is not older than the one before
# it, so that a stale later stage is never read.
set stages [list \
    place $build_dir/place/frp_placed.odb {} \
    cts   $build_dir/cts/frp_cts.odb     {} \
    route $build_dir/route/frp_routed.odb $build_dir/route/frp_routed.spef \
    eco   $build_dir/eco/frp_eco.odb     $build_dir/eco/frp_eco.spef]

set check_stage    ""
set check_database ""
set check_spef     ""
set previous_time  0
foreach {stage database spef} $stages {
    if {![file readable $database] || [file mtime $database] < $previous_time} {
        break
    }
    set check_stage    $stage
    set check_database $database
    set check_spef     $spef
    set previous_time  [file mtime $database]
}
if {[setting FRP_CHECK_DB ""] ne ""} {
    set check_database [setting FRP_CHECK_DB ""]
    set check_stage    [setting FRP_CHECK_STAGE custom]
    set check_spef     [setting FRP_CHECK_SPEF ""]
}
if {$check_database eq "" || ![file readable $check_database]} {
    error "no placed or later database under $build_dir"
}
if {$check_spef ne ""} {
    set check_source "the flow's own, $check_stage stage ($check_spef), not the sign-off command's"
}
if {[setting FRP_CHECK_SPEF ""] ne ""} {
    set check_spef   [setting FRP_CHECK_SPEF ""]
    set check_source "named by FRP_CHECK_SPEF ($check_spef), not checked against a sign-off run"
}
if {$check_spef ne "" && ![file readable $check_spef]} {
    error "the $check_stage database has no parasitics at $check_spef"
}
set tree_built [expr {$check_stage ni {place}}]

# ---- Sign-off extraction -----------------------------------------------------

# A sign-off run's SPEF of the corner replaces the flow's own. The run must
# have read the DEF written beside the database, or its parasitics would
# land on another layout, so the DEF's SHA-256 is held to the run's record.
set signoff_run [setting FRP_CHECK_SIGNOFF ""]
if {$signoff_run ne ""} {
    if {[setting FRP_CHECK_SPEF ""] ne ""} {
        error "FRP_CHECK_SIGNOFF and FRP_CHECK_SPEF both name an extraction"
    }
    set check_spef $signoff_run/parasitics/$corner_tag.spef
    if {![file readable $check_spef]} {
        error "the sign-off run $signoff_run has no $corner_tag extraction at $check_spef"
    }

    set layout_def [file rootname $check_database].def
    if {![file readable $layout_def]} {
        error "no DEF beside the $check_stage database at $layout_def"
    }
    set run_record $signoff_run/report.json
    if {![file readable $run_record]} {
        error "the sign-off run $signoff_run has no report at $run_record"
    }
    set def_key $build_dir/final/frp.def
    set in [open $run_record]
    set record [read $in]
    close $in
    set key_at [string first "\"$def_key\"" $record]
    if {$key_at < 0
        || ![regexp {^"[^"]*": *"([0-9a-f]{64})"} [string range $record $key_at end] -> recorded_hash]} {
        error "the sign-off run $signoff_run records no SHA-256 of $def_key"
    }
    set layout_hash [lindex [exec sha256sum $layout_def] 0]
    if {$layout_hash ne $recorded_hash} {
        error "the sign-off run $signoff_run was extracted from another $def_key\
            ([string range $recorded_hash 0 11]) than $layout_def ([string range $layout_hash 0 11])"
    }
    set check_source "the sign-off command's, run $signoff_run ($corner_tag.spef), extracted from\
        $def_key, SHA-256 [string range $recorded_hash 0 11] as $layout_def"
}

# ---- Libraries of one corner -------------------------------------------------

# Only one corner is loaded, because several corners in one session mix
# their clock latencies.
define_corners $check_corner
foreach vt $vt_list {
    dict for {group release} $cell_libraries {
        read_liberty -corner $check_corner \
            [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_$release.lib*]
    }
}
read_liberty -corner $check_corner $macro_lib

read_db $check_database

# ---- Constraints and parasitics ----------------------------------------------

# The extraction is read ahead of the SDC, because the SDC sets the core
# port budgets against the register nearest the mean clock arrival. Read
# after it, that register is chosen on unloaded wires.
if {$check_spef ne ""} {
    read_spef -corner $check_corner $check_spef
    with_output_to_variable annotation {report_parasitic_annotation}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        error "no count of unannotated drivers in the annotation report"
    }
    set check_parasitics "$check_source, $unannotated drivers unannotated"
}

if {$tree_built} {
    set ::clock_tree_built 1
}
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# Estimates need the clocks, so they follow the SDC
if {$check_spef eq ""} {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set check_parasitics "none, wires estimated from placement"
}

puts "check session: $check_stage database $check_database, corner $check_corner, mode $check_mode, parasitics $check_parasitics"

# ---- Arrivals ----------------------------------------------------------------

# Rising-edge arrival at a clock pin, early and late, counted from the
# arrival at the clock's source port.
proc clock_arrival {pin port} {
    set early [expr {[get_property $pin arrival_min_rise] - [get_property $port arrival_min_rise]}]
    set late  [expr {[get_property $pin arrival_max_rise] - [get_property $port arrival_max_rise]}]
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e6 || abs($late) > 1e6} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

# Edge-triggered register clock pins of a clock, macros left out. The
# register file's Liberty view is not marked as a macro, so it is also left
# out by name.
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {![get_property $cell is_macro] && [get_property $cell ref_name] ne $::macro_master} {
            lappend pins $pin
        }
    }
    return $pins
}

# Clock pins of the register file macros that a clock reaches
proc macro_clock_pins {clock} {
    set pins {}
    foreach cell [get_cells -filter "ref_name==$::macro_master"] {
        foreach pin [get_pins -of_objects $cell -filter "direction==input && is_clock"] {
            if {$clock in [lmap reached [get_property $pin clocks] {get_name $reached}]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# ------------------------------------------------------------------------------
# views.tcl  hand-off views of one mode and corner
# ------------------------------------------------------------------------------

source flow/config.tcl

set views_dir   $build_dir/views
set view_corner [setting FRP_VIEW_CORNER ss]
set view_mode   [setting FRP_VIEW_MODE func]
set final_db    $build_dir/final/frp.odb
set final_spef  $build_dir/eco/frp_eco.spef
file mkdir $views_dir

set corner_tags {ss SS tt TT ff FF}
if {![dict exists $corner_tags $view_corner]} {
    error "corner $view_corner is not one of [dict keys $corner_tags]"
}
set mode_sdc [dict get {func constraints/frp_func.sdc shift constraints/frp_shift.sdc} $view_mode]

# ---- Libraries of one corner -------------------------------------------------

# One corner a session, because with several loaded a timing model takes the
# slow clock-to-output at every corner.
set tag [dict get $corner_tags $view_corner]
define_corners $view_corner
foreach vt $vt_list {
    dict for {group release} $cell_libraries {
        read_liberty -corner $view_corner \
            [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$release.lib*]
    }
}
read_liberty -corner $view_corner $macro_lib
read_db $final_db

# ---- Constraints and parasitics ----------------------------------------------

# The port driving cell is left out of the model's constraints, because the
# model would count it into every arc, and the chip's own driver takes its
# place.
set model_sdc $views_dir/model_$view_mode.sdc
set source [open $mode_sdc]
set target [open $model_sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $target $line
    }
}
close $source
close $target

set ::clock_tree_built 1
read_sdc $model_sdc
if {$view_mode eq "func"} {
    read_sdc constraints/frp_lane_fifo.sdc
}
set_propagated_clock [all_clocks]
read_spef -corner $view_corner $final_spef

# ---- Liberty -----------------------------------------------------------------

write_timing_model -library_name frp_${view_mode}_$view_corner -cell_name frp \
    $views_dir/frp_${view_mode}_$view_corner.lib

# ---- Views of the layout -----------------------------------------------------

# The mode's constraints are written once, resolved, from the SS session. The
# layout views need only one session.
if {$view_corner eq "ss"} {
    write_sdc $views_dir/frp_$view_mode.sdc
}
if {$view_corner eq "ss" && $view_mode eq "func"} {
    set fillers        [concat {*}[lmap vt $vt_list {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
    set physical_cells [concat $tap_master $fillers]
    write_verilog -remove_cells $physical_cells $views_dir/frp.v
    write_verilog $views_dir/frp_physical.v
    write_abstract_lef -bloat_occupied_layers $views_dir/frp.lef

    # The abstract blocks M8 and M9 over the whole block. Only the grid's
    # straps stand there, so the M8 obstruction is cut down to the straps
    # and the M9 one is dropped, where the straps are the supply pins. The
    # top can then route over the block between them.
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set straps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
                    continue
                }
                lappend straps [format "     RECT  %.3f %.3f %.3f %.3f ;" \
                    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
            }
        }
    }
    if {[llength $straps] == 0} {
        error "no M8 strap found for the abstract"
    }
    set in [open $views_dir/frp.lef]
    set lines [split [read $in] \n]
    close $in
    set out [open $views_dir/frp.lef w]
    set in_obs 0
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        }
        if {$in_obs && [regexp {^\s*LAYER (M8|M9) ;} $line -> layer]} {
            incr index
            if {$layer eq "M8"} {
                puts $out $line
                puts $out [join $straps \n]
            }
            continue
        }
        puts -nonewline $out $line[expr {$index < [llength $lines] - 1 ? "\n" : ""}]
    }
    close $out
    file copy -force $final_spef $views_dir/frp.spef
    file copy -force $build_dir/final/frp.gds $views_dir/frp.gds
}
puts "views: mode $view_mode, corner $view_corner written to $views_dir"

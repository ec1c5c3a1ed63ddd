# ------------------------------------------------------------------------------
# eco1_picture.tcl  the ECO 1 cells in the routed layout
# ------------------------------------------------------------------------------

source flow/config.tcl

set def_file    [setting FRP_PICTURE_DEF build/frp_eco1/final/frp.def]
set picture_dir [setting FRP_PICTURE_DIR runs]

read_lef $tech_lef
foreach vt $vt_list {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $macro_lef
read_def $def_file

# ---- Area of the new cells ---------------------------------------------------

# The hold registers and their gates are found by name, and the picture
# spans them and their trigger registers with a margin of 4 um.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set boxes  {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match eco1_* $name] || [string match u_trace_packer.trigger* $name]} {
        lappend boxes [$inst getBBox]
    }
}
if {[llength $boxes] != 32} {
    error "found [llength $boxes] ECO and trigger cells, expected 32"
}
set margin [expr {4 * $dbu}]
set x0 [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin) / double($dbu)}]
set y0 [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin) / double($dbu)}]
set x1 [expr {([tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin) / double($dbu)}]
set y1 [expr {([tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin) / double($dbu)}]

# ---- Picture -----------------------------------------------------------------

select -type Inst -name eco1_* -highlight 0
select -type Inst -name u_trace_packer.trigger_hold* -highlight 0
select -type Inst -name {u_trace_packer.trigger?\[*} -highlight 1
save_image -area [list $x0 $y0 $x1 $y1] -width 500 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $picture_dir/frp_eco1_cells.png
puts "picture of [expr {$x1 - $x0}] x [expr {$y1 - $y0}] um at ($x0, $y0) written"
exit

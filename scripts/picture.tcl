# ------------------------------------------------------------------------------
# picture.tcl  layout pictures and column density
# ------------------------------------------------------------------------------

source flow/config.tcl

set def_file    [setting FRP_PICTURE_DEF $place_dir/frp_placed.def]
set picture_dir [setting FRP_PICTURE_DIR runs]
set mode        [setting FRP_PICTURE_MODE placed]
set routed_name [setting FRP_PICTURE_NAME frp_routed.png]

read_lef $tech_lef
foreach vt $vt_list {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $macro_lef
read_def $def_file

# ---- Routed layout -----------------------------------------------------------

if {$mode eq "routed"} {
    save_image -width 700 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        $picture_dir/$routed_name
    exit
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ---- Density beside the column -----------------------------------------------

set column_x0 [$core xMax]
set column_x1 [$core xMin]
set column_y0 [$core yMax]
set column_y1 [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        set box [$inst getBBox]
        set column_x0 [expr {min($column_x0, [$box xMin])}]
        set column_x1 [expr {max($column_x1, [$box xMax])}]
        set column_y0 [expr {min($column_y0, [$box yMin])}]
        set column_y1 [expr {max($column_y1, [$box yMax])}]
    }
}
if {$column_x0 >= $column_x1} {
    error "no $macro_master instance in $def_file"
}

# Each side spans the column's height, from the core edge to the macro edge.
set sides [dict create \
    west [list [$core xMin] $column_y0 $column_x0 $column_y1] \
    east [list $column_x1 $column_y0 [$core xMax] $column_y1]]

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set width  [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}

# Rows under the soft blockages of the hold channels are counted apart,
# because global placement leaves them to the hold buffers.
set channels {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set density_file [open $place_dir/column_density.rpt w]
puts $density_file [format "%-6s %10s %10s %10s %9s %13s" side cells_um2 rows_um2 channel_um2 density density_free]
dict for {side box} $sides {
    set row_area 0.0
    set channel_area 0.0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set row_box [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]
        set row_area [expr {$row_area + [overlap $row_box $box]}]
        foreach channel $channels {
            set inside [overlap $row_box $box]
            if {$inside > 0} {
                lassign $box x0 y0 x1 y1
                lassign $row_box r0 s0 r1 s1
                set clipped [list [expr {max($x0, $r0)}] [expr {max($y0, $s0)}] [expr {min($x1, $r1)}] [expr {min($y1, $s1)}]]
                set channel_area [expr {$channel_area + [overlap $clipped $channel]}]
            }
        }
    }
    lassign $box x0 y0 x1 y1
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] eq $tap_master} {
            continue
        }
        lassign [$inst getLocation] x y
        set x [expr {$x + [$master getWidth] / 2}]
        set y [expr {$y + [$master getHeight] / 2}]
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    if {$row_area == 0.0 || $row_area <= $channel_area} {
        error "no free rows $side of the macro column"
    }
    puts $density_file [format "%-6s %10.1f %10.1f %10.1f %8.1f%% %12.1f%%" $side \
        [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] [expr {$channel_area / $dbu / $dbu}] \
        [expr {100 * $cell_area / $row_area}] [expr {100 * $cell_area / ($row_area - $channel_area)}]]
}
close $density_file
puts [read [open $place_dir/column_density.rpt]]

# ---- Pictures ----------------------------------------------------------------

set hide_supply {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
save_image -width 700 {*}$hide_supply $picture_dir/frp_placed.png
save_image -width 700 {*}$hide_supply \
    -display_option {{Heat Maps/Placement Density} true} $picture_dir/frp_density.png
save_image -width 700 {*}$hide_supply \
    -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $picture_dir/frp_congestion.png

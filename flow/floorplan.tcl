# ------------------------------------------------------------------------------
# floorplan.tcl  outline, macro column, rows, pins, grid, scan swap
# ------------------------------------------------------------------------------

source flow/config.tcl
source flow/setup.tcl
file mkdir $floorplan_dir

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---- Measured area -----------------------------------------------------------

# Synthesis gives made-up names to most logic cells. Such a cell is counted
# in the unit of the first register or named cell, in name order, whose
# input cone holds it.
set cell_area  0.0
set macro_area 0.0
set macros     {}
set named      {}
set owner      [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend macros $inst
    }
    if {![regexp {^_[0-9]+_$} $name]} {
        set unit [expr {[string match *.* $name] ? [lindex [split $name .] 0] : "top"}]
        dict set owner $name $unit
        lappend named [list $name $inst]
    }
}
foreach item [lsort -index 0 $named] {
    lassign $item name inst
    set unit [dict get $owner $name]
    set nets [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]
    while {[llength $nets] > 0} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
            continue
        }
        set source [$driver getInst]
        set source_name [string map {\\ {}} [$source getName]]
        if {[dict exists $owner $source_name]} {
            continue
        }
        dict set owner $source_name $unit
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal]} {
                lappend nets [$iterm getNet]
            }
        }
    }
}

set unit_area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master getName] eq $macro_master} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [string map {\\ {}} [$inst getName]]
    set unit [expr {[dict exists $owner $name] ? [dict get $owner $name] : "unowned"}]
    if {![dict exists $unit_area $unit]} {
        dict set unit_area $unit 0.0
    }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
}
if {[llength $macros] != 8} {
    error "expected 8 instances of $macro_master, found [llength $macros]"
}

set west_area 0.0
set west_list {}
dict for {unit area} $unit_area {
    foreach pattern $west_units {
        if {[string match $pattern $unit]} {
            set west_area [expr {$west_area + $area}]
            lappend west_list $unit
            break
        }
    }
}
if {$west_area == 0.0} {
    error "no unit matches the west patterns $west_units"
}
set west_share [expr {$west_area / $cell_area}]

# ---- Outline -----------------------------------------------------------------

# The core is fixed. Only the netlist's share of it is measured here.

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set site_count  [expr {round($core_width / $site_width)}]
set row_count   [expr {round($core_height / $row_height)}]
if {abs($site_count * $site_width - $core_width) > 1e-6 || abs($row_count * $row_height - $core_height) > 1e-6} {
    error "the core $core_width x $core_height um is off the site grid"
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: the netlist and macros fill %.2f%% of the frozen core" [expr {100 * $utilization}]]

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_x0    $core_margin
set core_y0    $core_margin
set core_x1    [expr {$core_x0 + $core_width}]
set core_y1    [expr {$core_y0 + $core_height}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
    -site      $site_name

source $platform_dir/openRoad/make_tracks.tcl

# ---- Macro column ------------------------------------------------------------

# The column's west edge splits the free width in the ratio of the cell area
# of the units that sit west of it to the rest.
set macro_cell   [[lindex $macros 0] getMaster]
set macro_width  [expr {double([$macro_cell getWidth]) / $dbu}]
set macro_height [expr {double([$macro_cell getHeight]) / $dbu}]
set pair_step    [expr {ceil(($macro_width + $macro_back_gap) / $macro_pitch_x - 1e-6) * $macro_pitch_x}]
set column_width [expr {$pair_step + $macro_width}]
set bank_step    [expr {ceil($macro_height / $macro_pitch_y - 1e-6) * $macro_pitch_y}]
set column_height [expr {3 * $bank_step + $macro_height}]
if {$column_height + 2 * $halo_end_edge > $core_height} {
    error "the macro column ($column_height um) does not fit the core height ($core_height um)"
}

set footprint  [expr {$column_width + 2 * ($halo_pin_edge + $hold_channel_width)}]
set free_width [expr {$core_width - $footprint}]
set west_free  [expr {$west_share * $free_width}]
set column_x   [expr {$core_x0 + $west_free + $halo_pin_edge + $hold_channel_width}]
set column_x   [expr {$core_x0 + round(($column_x - $core_x0) / $macro_pitch_x) * $macro_pitch_x}]
set split_x    $column_x

# Rows west of the column shorter than the least row width, end caps
# included, would be removed and take the lane regions with them.
set endcap_width [expr {double([[[ord::get_db] findMaster $tap_master] getWidth]) / $dbu}]
set least_x [expr {$core_x0 + $min_row_width + 2 * $endcap_width + $halo_pin_edge}]
if {$column_x < $least_x} {
    set column_x [expr {$core_x0 + ceil(($least_x - $core_x0) / $macro_pitch_x) * $macro_pitch_x}]
    puts "floorplan: column moved east from [expr {$split_x - $core_x0}] to [expr {$column_x - $core_x0}] um"
}

# A macro pin on M4 lies 0.076 um from the macro's M4 obstruction. Where an
# M5 track crosses the pin, the router drops its via onto the pin and breaks
# the spacing to the obstruction. Three sites west of the grid no M5 track
# crosses a pin of either half.
set column_x   [expr {$column_x - 3 * $site_width}]
set column_y   [expr {$core_y0 + round(($core_height - $column_height) / 2 / $macro_pitch_y) * $macro_pitch_y}]

foreach inst $macros {
    set name [$inst getName]
    if {![regexp {bank[^0-9]*([0-9]+)} $name -> bank] || ![regexp {(low|high)} $name -> half]} {
        error "cannot tell the bank and half of macro $name"
    }
    set y [expr {$column_y + $bank * $bank_step}]
    if {$half eq "low"} {
        place_macro -macro_name $name -location [list $column_x $y] -orientation R0 -exact
    } else {
        place_macro -macro_name $name -location [list [expr {$column_x + $pair_step}] $y] -orientation MY -exact
    }
}

# ---- Keep-outs ---------------------------------------------------------------

# Soft blockages keep global placement out of the strip at each pin edge, so
# that the hold buffers of the macro inputs find free rows next to the pins.
set column_x1 [expr {$column_x + $column_width}]
set column_y1 [expr {$column_y + $column_height}]
foreach {x0 x1} [list \
        [expr {$column_x - $halo_pin_edge - $hold_channel_width}] [expr {$column_x - $halo_pin_edge}] \
        [expr {$column_x1 + $halo_pin_edge}] [expr {$column_x1 + $halo_pin_edge + $hold_channel_width}]] {
    set channel [odb::dbBlockage_create $block \
        [expr {round($x0 * $dbu)}] [expr {round($column_y * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($column_y1 * $dbu)}]]
    $channel setSoft
}

# ---- Rows and taps -----------------------------------------------------------

tapcell \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -distance       $tap_distance \
    -halo_width_x   $halo_pin_edge \
    -halo_width_y   $halo_end_edge \
    -row_min_width  $min_row_width

# ---- Pins and power grid -----------------------------------------------------

source flow/pins.tcl
source flow/pdn.tcl

# ---- Scan flops --------------------------------------------------------------

source flow/scan.tcl
swap_scan_flops

# ---- Save --------------------------------------------------------------------

set report [open $floorplan_dir/floorplan.rpt w]
puts $report [format "%-24s %12.1f um2" cell_area $cell_area]
puts $report [format "%-24s %12.1f um2" macro_area $macro_area]
puts $report [format "%-24s %12.1f um2" west_area $west_area]
puts $report [format "%-24s %12.3f" west_share $west_share]
puts $report [format "%-24s %12s" west_units [join [lsort $west_list] ,]]
puts $report [format "%-24s %12.3f um" core_width $core_width]
puts $report [format "%-24s %12.3f um" core_height $core_height]
puts $report [format "%-24s %12.3f um" die_width $die_width]
puts $report [format "%-24s %12.3f um" die_height $die_height]
puts $report [format "%-24s %12.4f" utilization $utilization]
puts $report [format "%-24s %12.3f um" column_x_split [expr {$split_x - $core_x0}]]
puts $report [format "%-24s %12.3f um" column_x [expr {$column_x - $core_x0}]]
puts $report [format "%-24s %12.3f um" column_y [expr {$column_y - $core_y0}]]
puts $report [format "%-24s %12.3f um" column_width $column_width]
puts $report [format "%-24s %12.3f um" column_height $column_height]
foreach unit [lsort [dict keys $unit_area]] {
    puts $report [format "unit %-19s %12.1f um2" $unit [dict get $unit_area $unit]]
}
close $report

write_db  $floorplan_dir/frp_floorplan.odb
write_def $floorplan_dir/frp_floorplan.def

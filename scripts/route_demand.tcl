# ------------------------------------------------------------------------------
# route_demand.tcl  global route demand over and beside the macro column
# ------------------------------------------------------------------------------

source flow/config.tcl

set demand_build     [setting FRP_ROUTE_BUILD build/frp_b0]
set report_file      [setting FRP_ROUTE_REPORT $demand_build/reports/route_demand.rpt]
set target_core      [setting FRP_ROUTE_TARGET_CORE ""]
set floorplan_report [setting FRP_ROUTE_FLOORPLAN_REPORT $demand_build/floorplan/floorplan.rpt]
set layers           {M2 M3 M4 M5 M6 M7}
file mkdir [file dirname $report_file]

# ---- Floorplan ---------------------------------------------------------------

if {![file readable $floorplan_report]} {
    error "no floorplan report at $floorplan_report"
}
set plan [dict create]
set in [open $floorplan_report]
while {[gets $in line] >= 0} {
    dict set plan [lindex $line 0] [lindex $line 1]
}
close $in
foreach key {core_width core_height column_x column_y column_width column_height west_share} {
    if {![dict exists $plan $key] || ![string is double -strict [dict get $plan $key]]} {
        error "no $key in $floorplan_report"
    }
}

# ---- Clock tree database -----------------------------------------------------

# The routed database keeps no gcell usage, so the clock tree database is
# routed again as the routing stage starts.
set input_database $demand_build/cts/frp_cts.odb
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]

# ---- Column ------------------------------------------------------------------

# West edge by the rule of the floorplan stage: the free width split in the
# west share, the hold channel and halo added, rounded to the macro step,
# and three sites back
set channel [expr {$halo_pin_edge + $hold_channel_width}]
proc column_place {core_width core_height} {
    global plan channel macro_pitch_x macro_pitch_y site_width
    set free   [expr {$core_width - [dict get $plan column_width] - 2 * $channel}]
    set x      [expr {[dict get $plan west_share] * $free + $channel}]
    set x      [expr {round($x / $macro_pitch_x) * $macro_pitch_x - 3 * $site_width}]
    set bottom [expr {round(($core_height - [dict get $plan column_height]) / 2 / $macro_pitch_y) * $macro_pitch_y}]
    return [list $x $bottom]
}
lassign [column_place [dict get $plan core_width] [dict get $plan core_height]] rule_x rule_y
if {abs($rule_x - [dict get $plan column_x]) > 0.001 || abs($rule_y - [dict get $plan column_y]) > 0.001} {
    error "the column rule gives $rule_x, $rule_y um, the floorplan report [dict get $plan column_x],\
           [dict get $plan column_y] um"
}

# The macros must stand where the floorplan report puts the column.
set column_x0 [expr {[$core xMin] + round([dict get $plan column_x] * $dbu)}]
set column_y0 [expr {[$core yMin] + round([dict get $plan column_y] * $dbu)}]
set column_x1 [expr {$column_x0 + round([dict get $plan column_width] * $dbu)}]
set column_y1 [expr {$column_y0 + round([dict get $plan column_height] * $dbu)}]
set macro_box {Inf Inf -Inf -Inf}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lassign $macro_box x0 y0 x1 y1
        set macro_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
}
if {$macro_box ne [list $column_x0 $column_y0 $column_x1 $column_y1]} {
    error "the macros span {$macro_box}, the floorplan report's column {$column_x0 $column_y0 $column_x1 $column_y1}"
}

# ---- Strips ------------------------------------------------------------------

set channel_dbu [expr {round($channel * $dbu)}]
set strips [list \
    rest_west    "rest of the core, west" [$core xMin] [expr {$column_x0 - $channel_dbu}] \
    channel_west "hold channel, west"     [expr {$column_x0 - $channel_dbu}] $column_x0 \
    column       "macro column"           $column_x0 $column_x1 \
    channel_east "hold channel, east"     $column_x1 [expr {$column_x1 + $channel_dbu}] \
    rest_east    "rest of the core, east" [expr {$column_x1 + $channel_dbu}] [$core xMax]]
set near {channel_west column channel_east}

proc strip_of {x} {
    global strips
    foreach {strip label x0 x1} $strips {
        if {$x >= $x0 && $x < $x1} {
            return $strip
        }
    }
    return ""
}

# ---- Global route ------------------------------------------------------------

# Gcell usage counts the blockages too. A second route, which skips every
# net, leaves the blockages alone, and both figures below are taken less
# them: capacity is the free tracks and usage the wires.
proc gcell_figures {kind} {
    global block tech layers figures
    set grid [$block getGCellGrid]
    set columns [llength [$grid getGridX]]
    set rows    [llength [$grid getGridY]]
    foreach name $layers {
        set layer [$tech findLayer $name]
        for {set i 0} {$i < $columns} {incr i} {
            for {set j 0} {$j < $rows} {incr j} {
                if {$kind eq "routed"} {
                    set figures($name,$i,$j) [list [$grid getCapacity $layer $i $j] [$grid getUsage $layer $i $j]]
                } else {
                    lappend figures($name,$i,$j) [$grid getUsage $layer $i $j]
                }
            }
        }
    }
}

global_route -verbose
gcell_figures routed
set grid   [$block getGCellGrid]
set grid_x [concat [$grid getGridX] [$die xMax]]
set grid_y [concat [$grid getGridY] [$die yMax]]
global_route -skip_large_fanout_nets 0 -allow_congestion
gcell_figures blank

set sums  [dict create]
set worst {}
foreach name $layers {
    foreach {strip label x0 x1} $strips {
        foreach part {beside ends} {
            dict set sums $name $strip $part [list 0 0]
        }
        dict set sums $name $strip max 0.0
        dict set sums $name $strip over 0
        set end_ratios($name,$strip) {}
    }
    for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
        set x [expr {([lindex $grid_x $i] + [lindex $grid_x $i+1]) / 2}]
        set strip [strip_of $x]
        if {$strip eq ""} {
            continue
        }
        for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
            set y [expr {([lindex $grid_y $j] + [lindex $grid_y $j+1]) / 2}]
            if {$y < [$core yMin] || $y >= [$core yMax]} {
                continue
            }
            lassign $figures($name,$i,$j) capacity usage blocked
            set free  [expr {$capacity - $blocked}]
            set wires [expr {$usage - $blocked}]
            set part  [expr {$y >= $column_y0 && $y < $column_y1 ? "beside" : "ends"}]
            lassign [dict get $sums $name $strip $part] total_wires total_free
            dict set sums $name $strip $part [list [expr {$total_wires + $wires}] [expr {$total_free + $free}]]
            if {$wires > $free} {
                dict set sums $name $strip over [expr {[dict get $sums $name $strip over] + 1}]
            }
            if {$free > 0} {
                set ratio [expr {double($wires) / $free}]
                if {$ratio > [dict get $sums $name $strip max]} {
                    dict set sums $name $strip max $ratio
                }
                if {$part eq "ends"} {
                    lappend end_ratios($name,$strip) $ratio
                }
                if {$strip in $near} {
                    lappend worst [list $ratio $name $x $y $wires $free $strip $part]
                }
            } elseif {$wires > 0 && $strip in $near} {
                lappend worst [list Inf $name $x $y $wires $free $strip $part]
            }
        }
    }
}

proc both_parts {name strip} {
    global sums
    lassign [dict get $sums $name $strip beside] wires free
    lassign [dict get $sums $name $strip ends] end_wires end_free
    return [list [expr {$wires + $end_wires}] [expr {$free + $end_free}]]
}
proc percent {wires free} {
    if {$free <= 0} {
        return [expr {$wires > 0 ? "full" : "-"}]
    }
    return [format "%.1f%%" [expr {100.0 * $wires / $free}]]
}

# ---- Nets across the column --------------------------------------------------

# A net crosses when it has pins on both sides of the column's middle and
# its pins span rows beside the column. Macro pins are followed through
# buffer and inverter chains. Read data is told by a macro output within
# four logic levels behind the net's driver, since the bank select mux
# feeds registers of the reader.
set middle [expr {($column_x0 + $column_x1) / 2}]

proc is_buffer {inst} {
    return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc macro_loads {net depth} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName]]
        } elseif {$depth > 0 && [is_buffer $inst]} {
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pins {*}[macro_loads [$output getNet] [expr {$depth - 1}]]
            }
        }
    }
    return $pins
}

proc macro_sources {net depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return {}
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
        return [list [list [$inst getName] [[$driver getMTerm] getName]]]
    }
    if {$depth == 0 || [regexp {^(SDF|DFF|ICG|TIE)} [[$inst getMaster] getName]]} {
        return {}
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pins {*}[macro_sources [$iterm getNet] [expr {$depth - 1}]]
        }
    }
    return $pins
}

# Bit of a macro pin: data pins by flit bit, with the high half holding
# bits 127:64, address pins by address bit, enables by bank
proc pin_bit {macro pin} {
    if {![regexp {\[([0-9]+)\]} $pin -> index]} {
        regexp {bank[^0-9]*([0-9]+)} $macro -> bank
        return "$pin$bank"
    }
    if {[string match *data* $pin] && [string match *u_high* $macro]} {
        incr index 64
    }
    return $index
}

set kinds {
    write_data    "write data"       wdata_in
    write_address "write address"    waddr_in
    read_address  "read address"     raddr_in
    enables       "bank enables"     {wen_in ren_in}
    read_data     "read data"        rdata_out
    clock         "clock nets"       {}
    other         "other logic"      {}
}
set crossing [dict create]
foreach {kind label pins} $kinds {
    dict set crossing $kind [list 0 {}]
}
set around 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set west 0
    set east 0
    set low  Inf
    set high -Inf
    foreach box [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x < $middle} {
            incr west
        } else {
            incr east
        }
        set low  [expr {min($low, $y)}]
        set high [expr {max($high, $y)}]
    }
    if {$west == 0 || $east == 0} {
        continue
    }
    if {$high < $column_y0 || $low > $column_y1} {
        incr around
        continue
    }

    set found other
    set bits {}
    if {[$net getSigType] eq "CLOCK"} {
        set found clock
    } else {
        set touched [macro_loads $net 12]
        set sources {}
        if {[llength $touched] == 0} {
            set sources [macro_sources $net 4]
        }
        foreach {kind label pins} $kinds {
            if {$pins eq ""} {
                continue
            }
            foreach pin [concat $touched $sources] {
                lassign $pin macro mterm
                if {[regsub {\[.*} $mterm ""] in $pins} {
                    set found $kind
                    lappend bits [pin_bit $macro $mterm]
                }
            }
            if {$found ne "other"} {
                break
            }
        }
    }
    lassign [dict get $crossing $found] count found_bits
    dict set crossing $found [list [incr count] [lsort -unique [concat $found_bits $bits]]]
}

# ---- Derivative estimate -----------------------------------------------------

# The same wires in the derivative's core: the column keeps its height and
# width, the space above and below it shrinks, and the rest of the core
# narrows on each side by the column rule. Capacity scales with the strip's
# area, part by part.
set estimate ""
if {[llength $target_core] == 2} {
    lassign $target_core target_width target_height
    lassign [column_place $target_width $target_height] target_x target_y
    set width  [dict get $plan column_width]
    set height [dict get $plan column_height]
    set base_rest   [list [expr {[dict get $plan column_x] - $channel}] \
                          [expr {[dict get $plan core_width] - [dict get $plan column_x] - $width - $channel}]]
    set target_rest [list [expr {$target_x - $channel}] [expr {$target_width - $target_x - $width - $channel}]]
    set end_scale   [expr {($target_height - $height) / ([dict get $plan core_height] - $height)}]
    set width_scale [dict create rest_west [expr {[lindex $target_rest 0] / [lindex $base_rest 0]}] \
                                 channel_west 1.0 column 1.0 channel_east 1.0 \
                                 rest_east [expr {[lindex $target_rest 1] / [lindex $base_rest 1]}]]
    set estimate [list $target_x $target_y [expr {$target_height - $height - $target_y}] $base_rest $target_rest]
}

# ---- Report ------------------------------------------------------------------

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

set out [open $report_file w]
puts $out "# Generated by scripts/route_demand.tcl (make route-demand) from $demand_build/cts/frp_cts.odb"
puts $out "# The routed database keeps no gcell usage: the clock tree database is routed again here as"
puts $out "# the routing stage starts, with its layers and timing. Capacity is the free tracks and usage"
puts $out "# the wires, both less the blockages, which a route of no nets gives. Gcells count in the strip"
puts $out "# of their centre, and those outside the core are left out."
puts $out ""
puts $out [format "column %.3f to %.3f um from the core's west edge, %.3f to %.3f um from its south edge" \
    [dict get $plan column_x] [expr {[dict get $plan column_x] + [dict get $plan column_width]}] \
    [dict get $plan column_y] [expr {[dict get $plan column_y] + [dict get $plan column_height]}]]
puts $out ""
puts $out [format "%-24s %10s %10s %9s" strip from_um to_um width_um]
foreach {strip label x0 x1} $strips {
    puts $out [format "%-24s %10.3f %10.3f %9.3f" $label [um [expr {$x0 - [$core xMin]}]] \
        [um [expr {$x1 - [$core xMin]}]] [um [expr {$x1 - $x0}]]]
}

puts $out ""
puts $out "Usage and capacity in tracks by layer and strip, over the whole core height. Mean is usage"
puts $out "over capacity, max that of the fullest gcell, and over the count of gcells whose wires exceed"
puts $out "their free tracks."
puts $out ""
puts $out [format "%-6s %-24s %9s %9s %7s %7s %5s" layer strip usage capacity mean max over]
foreach name $layers {
    foreach {strip label x0 x1} $strips {
        lassign [both_parts $name $strip] wires free
        puts $out [format "%-6s %-24s %9.0f %9.0f %7s %6.1f%% %5d" $name $label $wires $free [percent $wires $free] \
            [expr {100 * [dict get $sums $name $strip max]}] [dict get $sums $name $strip over]]
    }
}

puts $out ""
puts $out "Rows beside the column and the rows above and below it, mean usage"
puts $out ""
set line [format "%-6s" layer]
foreach {strip label x0 x1} $strips {
    append line [format " %13s" $strip]
}
puts $out $line
foreach part {beside ends} {
    foreach name $layers {
        set line [format "%-6s" $name]
        foreach {strip label x0 x1} $strips {
            append line [format " %13s" [percent {*}[dict get $sums $name $strip $part]]]
        }
        puts $out "$line  $part"
    }
}

puts $out ""
puts $out "Fullest gcells in the column and its hold channels, three of each layer, the most wires first"
puts $out "among equally full ones"
puts $out ""
puts $out [format "%-6s %-14s %-7s %9s %9s %6s %6s %7s" layer strip rows x_um y_um usage free ratio]
set ranked [lsort -real -decreasing -index 0 [lsort -real -decreasing -index 4 $worst]]
foreach name $layers {
    foreach item [lrange [lsearch -all -inline -exact -index 1 $ranked $name] 0 2] {
        lassign $item ratio name x y wires free strip part
        set shown [expr {$ratio eq "Inf" ? "full" : [format "%.0f%%" [expr {100 * $ratio}]]}]
        puts $out [format "%-6s %-14s %-7s %9.2f %9.2f %6.0f %6.0f %7s" $name $strip $part \
            [um [expr {$x - [$core xMin]}]] [um [expr {$y - [$core yMin]}]] $wires $free $shown]
    }
}

puts $out ""
puts $out "Nets across the column, with pins on both sides of its middle and beside its rows"
puts $out ""
puts $out [format "%-24s %6s %6s %9s %9s" kind nets bits bits_63:0 bits_127:64]
set total 0
foreach {kind label pins} $kinds {
    lassign [dict get $crossing $kind] count bits
    incr total $count
    set shown [list - - -]
    if {$pins ne ""} {
        set shown [list [llength $bits] - -]
    }
    if {[string match *_data $kind]} {
        set low [llength [lmap bit $bits {expr {$bit < 64 ? $bit : [continue]}}]]
        set shown [list [llength $bits] $low [expr {[llength $bits] - $low}]]
    }
    puts $out [format "%-24s %6d %6s %9s %9s" $label $count {*}$shown]
}
puts $out [format "%-24s %6d" total $total]
puts $out ""
puts $out "nets with pins on both sides that lie wholly above or below the column: $around"

if {$estimate ne ""} {
    lassign $estimate target_x target_y target_top base_rest target_rest
    puts $out ""
    puts $out [format "Estimate for a core of %s x %s um, with the same wires in every strip" {*}$target_core]
    puts $out ""
    puts $out [format "%-40s %10s %10s" figure base target]
    puts $out [format "%-40s %10.3f %10.3f" "column west edge from the core's, um" [dict get $plan column_x] $target_x]
    puts $out [format "%-40s %10.3f %10.3f" "rows below the column, um" [dict get $plan column_y] $target_y]
    puts $out [format "%-40s %10.3f %10.3f" "rows above the column, um" \
        [expr {[dict get $plan core_height] - [dict get $plan column_y] - [dict get $plan column_height]}] $target_top]
    puts $out [format "%-40s %10.3f %10.3f" "rest of the core, west, um" {*}[lmap side [list $base_rest $target_rest] {lindex $side 0}]]
    puts $out [format "%-40s %10.3f %10.3f" "rest of the core, east, um" {*}[lmap side [list $base_rest $target_rest] {lindex $side 1}]]
    puts $out ""
    puts $out "Mean usage of the strip and of its rows above and below the column, and the gcells of those"
    puts $out "rows that the same wires would fill beyond their tracks"
    puts $out ""
    puts $out [format "%-6s %-24s %9s %9s %9s %9s %12s  %s" layer strip base target base_ends target_ends end_gcells verdict]
    set full {}
    set fullest {}
    foreach name $layers {
        foreach {strip label x0 x1} $strips {
            set scale [dict get $width_scale $strip]
            lassign [dict get $sums $name $strip beside] wires free
            lassign [dict get $sums $name $strip ends] end_wires end_free
            set target_free [expr {$scale * ($free + $end_scale * $end_free)}]
            set target_end  [expr {$scale * $end_scale * $end_free}]
            set all_wires   [expr {$wires + $end_wires}]
            set end_wires_share [expr {$target_end > 0 ? $end_wires / $target_end : 0.0}]
            set ratios  $end_ratios($name,$strip)
            set filled  [llength [lmap ratio $ratios {expr {$ratio > $scale * $end_scale ? 1 : [continue]}}]]
            set verdict ""
            if {$target_free > 0 && $all_wires > $target_free} {
                set verdict "over 100%"
            } elseif {$target_end > 0 && $end_wires > $target_end} {
                set verdict "over 100% above and below the column"
            }
            if {$verdict ne ""} {
                lappend full "$name $label"
            }
            lappend fullest [list $end_wires_share "$name $label" [percent $end_wires $target_end]]
            puts $out [format "%-6s %-24s %9s %9s %9s %9s %12s  %s" $name $label \
                [percent $all_wires [expr {$free + $end_free}]] [percent $all_wires $target_free] \
                [percent $end_wires $end_free] [percent $end_wires $target_end] "$filled of [llength $ratios]" $verdict]
        }
    }
    puts $out ""
    puts $out "strips over 100%: [expr {[llength $full] ? [join $full {, }] : {none}}]"
    set top [lrange [lsort -real -decreasing -index 0 $fullest] 0 2]
    puts $out "fullest rows above and below the column: [join [lmap item $top {join [lrange $item 1 2] { }}] {, }]"
}
close $out

puts [read [set in [open $report_file]]]
close $in

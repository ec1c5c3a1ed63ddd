# ------------------------------------------------------------------------------
# leaf_histogram.tcl  clock tree leaves by size and row fill
# ------------------------------------------------------------------------------

source scripts/check_session.tcl

set report_file  [setting FRP_LEAF_REPORT $report_dir/leaf_histogram_$check_stage.rpt]
set window       [setting FRP_LEAF_WINDOW 10.0]
set bin_size     1.08
set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set failures     {}

if {!$tree_built} {
    lappend failures "no clock tree: the $check_stage database is from before clock tree synthesis"
}

set clocks {}
foreach name [setting FRP_LEAF_CLOCKS [lsort [lmap clock [all_clocks] {get_name $clock}]]] {
    if {[llength [get_clocks -quiet $name]] == 0} {
        lappend failures "no clock named $name in the constraints"
    } else {
        lappend clocks $name
    }
}

# ---- Register clock pins -----------------------------------------------------

# Every edge-triggered register of every clock, so that the walk below stops
# at a register whichever clock it is on.
set register_pins [dict create]
foreach clock [all_clocks] {
    foreach pin [register_clock_pins [get_name $clock]] {
        set iterm [sta::sta_to_db_pin $pin]
        dict set register_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
    }
}

proc iterm_key {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ---- Clock networks ----------------------------------------------------------

# Each network is walked from its port through every cell that is neither a
# register nor a macro: muxes, gates, buffers and inverters. Cells below a
# clock gate are marked as gated. A tree cell reached from two clocks counts
# in both.
set clock_gate_pattern ICG*

proc walk_clock {port_name} {
    global block register_pins clock_gate_pattern
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "clock port $port_name has no net"
    }
    set cells   [dict create]
    set sinks   {}
    set macros  0
    set pending [list [list [$bterm getNet] 0]]
    set seen    [dict create]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net gated
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[dict exists $register_pins [iterm_key $iterm]]} {
                lappend sinks $iterm
                continue
            }
            if {[[$inst getMaster] isBlock]} {
                incr macros
                continue
            }
            set master [[$inst getMaster] getName]
            set below  [expr {$gated || [string match $clock_gate_pattern $master]}]
            dict set cells [$inst getName] [list $master $gated]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] $below]
                }
            }
        }
    }
    return [list $cells $sinks $macros]
}

# ---- Row fill ----------------------------------------------------------------

# Free rows are the rows less the macros and the placement blockages, as the
# placement stage counts them. Areas are summed on a grid of bins, and a
# window is the square of whole bins round the bin of the leaf buffer.
set core   [$block getCoreArea]
set bin    [expr {int(round($bin_size * $dbu))}]
set x_bins [expr {([$core dx] + $bin - 1) / $bin}]
set y_bins [expr {([$core dy] + $bin - 1) / $bin}]
set reach  [expr {max(0, int(round(($window / $bin_size - 1) / 2)))}]
set window_used [expr {(2 * $reach + 1) * $bin_size}]

# Adds the overlap of a box with each bin to an array
proc spread_box {array_name x0 y0 x1 y1} {
    upvar 1 $array_name bins
    global core bin x_bins y_bins
    set x0 [expr {max($x0, [$core xMin]) - [$core xMin]}]
    set x1 [expr {min($x1, [$core xMax]) - [$core xMin]}]
    set y0 [expr {max($y0, [$core yMin]) - [$core yMin]}]
    set y1 [expr {min($y1, [$core yMax]) - [$core yMin]}]
    if {$x1 <= $x0 || $y1 <= $y0} {
        return
    }
    for {set ix [expr {$x0 / $bin}]} {$ix <= min($x_bins - 1, ($x1 - 1) / $bin)} {incr ix} {
        set dx [expr {min($x1, ($ix + 1) * $bin) - max($x0, $ix * $bin)}]
        for {set iy [expr {$y0 / $bin}]} {$iy <= min($y_bins - 1, ($y1 - 1) / $bin)} {incr iy} {
            set dy [expr {min($y1, ($iy + 1) * $bin) - max($y0, $iy * $bin)}]
            set area [expr {double($dx) * $dy}]
            set bins($ix,$iy) [expr {[info exists bins($ix,$iy)] ? $bins($ix,$iy) + $area : $area}]
        }
    }
}

# Overlap of two boxes, each as {x0 y0 x1 y1}
proc overlap {first second} {
    lassign $first a0 b0 a1 b1
    lassign $second c0 d0 c1 d1
    set x0 [expr {max($a0, $c0)}]
    set y0 [expr {max($b0, $d0)}]
    set x1 [expr {min($a1, $c1)}]
    set y1 [expr {min($b1, $d1)}]
    return [expr {$x1 > $x0 && $y1 > $y0 ? [list $x0 $y0 $x1 $y1] : {}}]
}

set taken_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend taken_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Taken boxes may overlap each other, so each row is cut into free spans.
array set free {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach taken $taken_boxes {
        lassign $taken t0 u0 t1 u1
        if {$u1 <= [$box yMin] || $u0 >= [$box yMax]} {
            continue
        }
        set cut {}
        foreach span $spans {
            lassign $span s0 s1
            if {$t1 <= $s0 || $t0 >= $s1} {
                lappend cut $span
                continue
            }
            if {$t0 > $s0} {
                lappend cut [list $s0 $t0]
            }
            if {$t1 < $s1} {
                lappend cut [list $t1 $s1]
            }
        }
        set spans $cut
    }
    foreach span $spans {
        spread_box free [lindex $span 0] [$box yMin] [lindex $span 1] [$box yMax]
    }
}
if {[array size free] == 0} {
    lappend failures "no free rows in the core"
}

# ---- Leaves of each clock ----------------------------------------------------

set tree_cells   [dict create]
set clock_rows   {}
set leaf_records {}
foreach clock $clocks {
    lassign [walk_clock $clock] cells sinks macros
    set buffers [dict filter $cells script {name cell} {string match BUF* [lindex $cell 0]}]
    dict for {name cell} $buffers {
        dict set tree_cells $name 1
    }

    # Registers of this clock by their driver
    set by_driver [dict create]
    set unbuffered 0
    foreach iterm $sinks {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            lappend failures "register pin [iterm_key $iterm] of $clock has no driver"
            continue
        }
        set driver_name [[$driver getInst] getName]
        if {[dict exists $buffers $driver_name]} {
            dict lappend by_driver $driver_name $iterm
        } else {
            incr unbuffered
        }
    }
    if {[dict size $by_driver] == 0} {
        lappend failures "no clock tree: $clock has no buffer that drives a register"
    }

    set small 0
    set gated 0
    foreach cell [dict values $buffers] {
        lassign $cell master below
        if {[string match BUFx4_* $master]} {
            incr small
        }
        incr gated $below
    }
    set sink_count [expr {[llength $sinks] + $macros}]
    lappend clock_rows [list $clock $sink_count [llength $sinks] [dict size $buffers] $gated $small \
        [dict size $by_driver] $unbuffered \
        [expr {$sink_count > 0 ? double([dict size $buffers]) / $sink_count : 0.0}]]

    # Size, master, location and span of each leaf
    dict for {name iterms} $by_driver {
        set inst [$block findInst $name]
        set box  [$inst getBBox]
        set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
        foreach iterm $iterms {
            set pin_box [[$iterm getInst] getBBox]
            set x0 [expr {min($x0, [$pin_box xMin])}]
            set y0 [expr {min($y0, [$pin_box yMin])}]
            set x1 [expr {max($x1, [$pin_box xMax])}]
            set y1 [expr {max($y1, [$pin_box yMax])}]
        }
        set span [expr {double($x1 - $x0 + $y1 - $y0) / $dbu}]
        set ix [expr {min($x_bins - 1, max(0, ([$box xCenter] - [$core xMin]) / $bin))}]
        set iy [expr {min($y_bins - 1, max(0, ([$box yCenter] - [$core yMin]) / $bin))}]
        lappend leaf_records [list $clock [llength $iterms] [[$inst getMaster] getName] $ix $iy $span \
                                  [lindex [dict get $buffers $name] 1]]
    }
}

# ---- Cell area in the rows ---------------------------------------------------

# Cell area counts only inside the free rows, so cells that the legalizer put
# in a soft blockage do not fill it. Tree buffers are also summed apart, for
# the fill that the tree builder met.
array set used {}
array set tree_used {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box   [$inst getBBox]
    set parts [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    foreach taken $taken_boxes {
        set kept {}
        foreach part $parts {
            if {[llength [overlap $part $taken]] == 0} {
                lappend kept $part
                continue
            }
            lassign $part p0 q0 p1 q1
            lassign $taken t0 u0 t1 u1
            if {$t0 > $p0} { lappend kept [list $p0 $q0 $t0 $q1] }
            if {$t1 < $p1} { lappend kept [list $t1 $q0 $p1 $q1] }
            set middle [list [expr {max($p0, $t0)}] [expr {min($p1, $t1)}]]
            if {$u0 > $q0} { lappend kept [list [lindex $middle 0] $q0 [lindex $middle 1] $u0] }
            if {$u1 < $q1} { lappend kept [list [lindex $middle 0] $u1 [lindex $middle 1] $q1] }
        }
        set parts $kept
    }
    foreach part $parts {
        spread_box used {*}$part
        if {[dict exists $tree_cells [$inst getName]]} {
            spread_box tree_used {*}$part
        }
    }
}

proc window_fill {ix iy} {
    global reach x_bins y_bins free used tree_used
    set capacity 0.0; set cells 0.0; set tree 0.0
    for {set x [expr {max(0, $ix - $reach)}]} {$x <= min($x_bins - 1, $ix + $reach)} {incr x} {
        for {set y [expr {max(0, $iy - $reach)}]} {$y <= min($y_bins - 1, $iy + $reach)} {incr y} {
            if {[info exists free($x,$y)]}      { set capacity [expr {$capacity + $free($x,$y)}] }
            if {[info exists used($x,$y)]}      { set cells    [expr {$cells + $used($x,$y)}] }
            if {[info exists tree_used($x,$y)]} { set tree     [expr {$tree + $tree_used($x,$y)}] }
        }
    }
    if {$capacity <= 0} {
        return {- -}
    }
    return [list [expr {$cells / $capacity}] [expr {($cells - $tree) / $capacity}]]
}

set total_free 0.0
set total_used 0.0
foreach key [array names free] {
    set total_free [expr {$total_free + $free($key)}]
}
foreach key [array names used] {
    set total_used [expr {$total_used + $used($key)}]
}

# ---- Report ------------------------------------------------------------------

set masters [lsort -unique [lmap record $leaf_records {lindex $record 2}]]
set short   [lmap master $masters {regsub {_ASAP7_75t_.*$} $master {}}]

set out [open $report_file w]
puts $out "# Clock tree leaves by size and row fill"
puts $out "# database $check_database ($check_stage)"
puts $out [format "# fill in a window of %.2f um round each leaf buffer, free rows %.3f full over the core" \
               $window_used [expr {$total_free > 0 ? $total_used / $total_free : 0}]]
puts $out ""
puts $out [format "%-10s %8s %9s %8s %7s %7s %7s %11s %12s %12s" \
               clock sinks registers buffers gated BUFx4 leaves unbuffered buffers/sink registers/leaf]
foreach row $clock_rows {
    lassign $row clock sink_count registers buffers gated small leaves unbuffered per_sink
    set per_leaf [expr {$leaves > 0 ? double($registers - $unbuffered) / $leaves : 0.0}]
    puts $out [format "%-10s %8d %9d %8d %7d %7d %7d %11d %12.4f %12.2f" $clock $sink_count $registers \
                   $buffers $gated $small $leaves $unbuffered $per_sink $per_leaf]
}
puts $out "# gated: buffers below a clock gate. unbuffered: registers driven by a gate or mux directly."

foreach clock $clocks {
    set records [lsearch -all -inline -index 0 $leaf_records $clock]
    if {[llength $records] == 0} {
        continue
    }
    puts $out ""
    puts $out "# Registers per leaf, $clock. Fill counts every cell, no_tree leaves the tree's own cells out,"
    puts $out "# span is the half perimeter round the leaf buffer and its registers, then leaves by master."
    puts $out [format "%-9s %6s %6s %6s %6s %8s %8s  %s" registers leaves share gated fill no_tree span_um \
                   [join [lmap name $short {format %8s $name}] ""]]
    set sizes [lsort -integer -unique [lmap record $records {lindex $record 1}]]
    foreach size $sizes {
        set group [lsearch -all -inline -index 1 $records $size]
        set fills {}; set bare {}; set spans {}
        set gated 0
        set counts [dict create]
        foreach master $masters {
            dict set counts $master 0
        }
        foreach record $group {
            lassign $record - - master ix iy span below
            incr gated $below
            lassign [window_fill $ix $iy] fill no_tree
            if {$fill ne "-"} {
                lappend fills $fill
                lappend bare $no_tree
            }
            lappend spans $span
            dict incr counts $master
        }
        set mean_fill [expr {[llength $fills] ? [tcl::mathop::+ {*}$fills] / [llength $fills] : 0}]
        set mean_bare [expr {[llength $bare] ? [tcl::mathop::+ {*}$bare] / [llength $bare] : 0}]
        puts $out [format "%-9d %6d %5.1f%% %6d %6.3f %8.3f %8.1f  %s" $size [llength $group] \
                       [expr {100.0 * [llength $group] / [llength $records]}] $gated $mean_fill $mean_bare \
                       [expr {[tcl::mathop::+ {*}$spans] / [llength $spans]}] \
                       [join [lmap master $masters {format %8d [dict get $counts $master]}] ""]]
    }

    # The same leaves by the fill round them, without the tree's own cells
    puts $out ""
    puts $out "# Leaf size by row fill round the leaf, tree cells left out, $clock"
    puts $out [format "%-13s %6s %14s" fill leaves registers/leaf]
    set bands [dict create]
    foreach record $records {
        lassign $record - size - ix iy
        set no_tree [lindex [window_fill $ix $iy] 1]
        if {$no_tree eq "-"} {
            continue
        }
        set band [expr {min(19, int($no_tree * 20))}]
        dict lappend bands $band $size
    }
    foreach band [lsort -integer [dict keys $bands]] {
        set group [dict get $bands $band]
        puts $out [format "%.2f to %.2f  %6d %14.2f" [expr {$band / 20.0}] [expr {($band + 1) / 20.0}] \
                       [llength $group] [expr {double([tcl::mathop::+ {*}$group]) / [llength $group]}]]
    }
}

puts $out ""
foreach failure $failures {
    puts $out "# failed: $failure"
}
set verdict [expr {[llength $leaf_records] > 0 && [llength $failures] == 0 ? "PASS" : "FAIL"}]
puts $out "leaf_histogram $check_stage: [llength $clocks] clocks, [llength $leaf_records] leaf buffers: $verdict"
close $out
puts [read [set in [open $report_file]]]
close $in
exit [expr {$verdict eq "PASS" ? 0 : 1}]

# ------------------------------------------------------------------------------
# check_floorplan.tcl  floorplan, pin and scan checks of frp
# ------------------------------------------------------------------------------

source flow/config.tcl

set def_file    [setting FRP_CHECK_DEF $place_dir/frp_placed.def]
set chain_file  [setting FRP_CHECK_CHAINS $place_dir/scan_chains.txt]
set report_file [setting FRP_CHECK_REPORT $place_dir/check_floorplan.rpt]

set results {}
set failures 0

proc result {item figure limit pass} {
    global results failures
    lappend results [list $item $figure $limit [expr {$pass ? "pass" : "FAIL"}]]
    if {!$pass} {
        incr failures
    }
}

proc finish {} {
    global results failures report_file
    set out [open $report_file w]
    foreach channel [list stdout $out] {
        puts $channel [format "%-34s %-26s %-26s %s" item figure limit result]
        foreach row $results {
            puts $channel [format "%-34s %-26s %-26s %s" {*}$row]
        }
        set checked [llength [lsearch -all -not -index 3 $results info]]
        puts $channel "check_floorplan: $checked items checked, $failures failed"
    }
    close $out
    exit [expr {$failures > 0 ? 1 : 0}]
}

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

# ---- Design ------------------------------------------------------------------

foreach file [list $def_file $chain_file $netlist_file] {
    if {![file readable $file]} {
        result "input [file tail $file]" missing readable 0
        finish
    }
}

read_lef $tech_lef
foreach vt $vt_list {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $macro_lef
read_def $def_file

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set site_width [[[$db findMaster $tap_master] getSite] getWidth]
set row_height [[[$db findMaster $tap_master] getSite] getHeight]

# ---- Synthesized area --------------------------------------------------------

# The outline is sized from the synthesized netlist, so its cells are counted
# there and not in the placed design, which holds scan flops and buffers. A
# cell with a made-up name counts in the unit of the first named cell, in name
# order, whose input cone holds it.
set synth_cells  0.0
set synth_macros 0.0
set cell_master  [dict create]
set cell_inputs  [dict create]
set net_driver   [dict create]
set netlist [open $netlist_file]
set current ""
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?(\S+)\s*\($} $line -> cell name]} {
        set master [$db findMaster $cell]
        set current [expr {$master eq "NULL" ? "" : $name}]
        if {$current ne ""} {
            dict set cell_master $current $master
            dict set cell_inputs $current {}
        }
    } elseif {$current ne "" && [regexp {^\s*\.([A-Za-z0-9_]+)\((.*)\),?\s*$} $line -> pin net]} {
        set nets [lmap bit [split [string trim $net "{} "] ,] {string trim [string map {\\ {}} $bit]}]
        set master [dict get $cell_master $current]
        set mterm [$master findMTerm $pin]
        if {$mterm eq "NULL"} {
            set mterm [$master findMTerm "$pin\[0\]"]
        }
        if {$mterm eq "NULL"} {
            result "netlist pin $current/$pin" unknown "a pin of the cell" 0
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            foreach bit $nets {
                dict set net_driver $bit $current
            }
        } else {
            dict lappend cell_inputs $current {*}$nets
        }
    } elseif {[regexp {^\s*\);} $line]} {
        set current ""
    }
}
close $netlist

set owner [dict create]
foreach name [dict keys $cell_master] {
    if {![regexp {^_[0-9]+_$} $name]} {
        dict set owner $name [expr {[string match *.* $name] ? [lindex [split $name .] 0] : "top"}]
    }
}
foreach name [lsort [dict keys $owner]] {
    set unit [dict get $owner $name]
    set nets [dict get $cell_inputs $name]
    while {[llength $nets] > 0} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {![dict exists $net_driver $net]} {
            continue
        }
        set source [dict get $net_driver $net]
        if {[dict exists $owner $source]} {
            continue
        }
        dict set owner $source $unit
        lappend nets {*}[dict get $cell_inputs $source]
    }
}

set unit_area [dict create]
dict for {name master} $cell_master {
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master getName] eq $macro_master} {
        set synth_macros [expr {$synth_macros + $area}]
        continue
    }
    set synth_cells [expr {$synth_cells + $area}]
    set unit [expr {[dict exists $owner $name] ? [dict get $owner $name] : "unowned"}]
    dict set unit_area $unit [expr {([dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0.0) + $area}]
}
if {$synth_cells == 0.0} {
    result "synthesized cells" 0 "read from netlist" 0
    finish
}

# ---- Outline -----------------------------------------------------------------

set frozen_width  $core_width
set frozen_height $core_height
set core_width  [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set core_area   [expr {double($core_width) * $core_height / ($dbu * $dbu)}]

# Spare cells and their tie cells join the layout after global placement, so
# they are counted from the layout and judged with the netlist.
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        incr spare_count
    }
}
set utilization [expr {($synth_cells + $synth_macros + $spare_area) / $core_area}]
lassign $utilization_window utilization_low utilization_high
result "utilization at floorplan" [format %.4f $utilization] "$utilization_low to $utilization_high" \
    [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}]
lappend results [list "utilization of the netlist" [format %.4f [expr {($synth_cells + $synth_macros) / $core_area}]] - info]
lappend results [list "utilization of spare cells" [format "%.4f (%d cells, %.1f um2)" [expr {$spare_area / $core_area}] $spare_count $spare_area] - info]
result "core outline" "[um $core_width] x [um $core_height]" "$frozen_width x $frozen_height frozen" \
    [expr {[um $core_width] == [format %.3f $frozen_width] && [um $core_height] == [format %.3f $frozen_height]}]
set ratio [expr {double($core_height) / $core_width}]
result "core aspect (height/width)" [format %.3f $ratio] "$aspect_ratio +-0.05" \
    [expr {abs($ratio - $aspect_ratio) <= 0.05}]
result "core on placement grid" "[um $core_width] x [um $core_height]" "sites and rows" \
    [expr {$core_width % $site_width == 0 && $core_height % $row_height == 0}]

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
lappend results [list "utilization placed" [format %.4f [expr {$placed_area / $core_area}]] - info]

# ---- Macro column ------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend macros $inst
    }
}
result "macro count" [llength $macros] 8 [expr {[llength $macros] == 8}]
if {[llength $macros] != 8} {
    finish
}

set m4_grid [$block findTrackGrid [[$db getTech] findLayer M4]]
set m4_tracks [dict create]
foreach y [$m4_grid getGridY] {
    dict set m4_tracks $y 1
}

set low_x {}
set high_x {}
set bank_y [dict create]
foreach inst $macros {
    set name [$inst getName]
    if {![regexp {bank[^0-9]*([0-9]+)} $name -> bank] || ![regexp {(low|high)} $name -> half]} {
        result "macro name $name" unknown "bank and half" 0
        continue
    }
    set expected [expr {$half eq "low" ? "R0" : "MY"}]
    set orient [$inst getOrient]
    result "orientation $half bank $bank" $orient $expected [expr {$orient eq $expected}]

    set box [$inst getBBox]
    set on_grid [expr {([$box xMin] - [$core xMin]) % $site_width == 0 && ([$box yMin] - [$core yMin]) % $row_height == 0}]
    set off_track 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_box [$iterm getBBox]
        if {![dict exists $m4_tracks [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]} {
            incr off_track
        }
    }
    result "grid and tracks $half bank $bank" "[um [$box xMin]] [um [$box yMin]], $off_track off track" "on grid, 0 off track" \
        [expr {$on_grid && $off_track == 0}]
    lappend ${half}_x [$box xMin]
    dict lappend bank_y $bank [$box yMin]
}

set low_x  [lsort -unique -integer $low_x]
set high_x [lsort -unique -integer $high_x]
set macro_width [[[lindex $macros 0] getMaster] getWidth]
set back_gap [expr {[lindex $high_x 0] - [lindex $low_x 0] - $macro_width}]
result "column aligned" "low [llength $low_x] x, high [llength $high_x] x" "one x each" \
    [expr {[llength $low_x] == 1 && [llength $high_x] == 1}]
result "back to back gap" [um $back_gap] "0 to 0.5 um" [expr {$back_gap >= 0 && $back_gap <= 500}]
set banks_ordered 1
for {set bank 0} {$bank < 4} {incr bank} {
    if {![dict exists $bank_y $bank] || [llength [lsort -unique [dict get $bank_y $bank]]] != 1} {
        set banks_ordered 0
    } elseif {$bank > 0 && [lindex [dict get $bank_y $bank] 0] <= [lindex [dict get $bank_y [expr {$bank - 1}]] 0]} {
        set banks_ordered 0
    }
}
result "banks stacked, bank 0 south" $banks_ordered 1 $banks_ordered

# The column's west edge follows from the cell area of the west units.
set west_area 0.0
dict for {unit area} $unit_area {
    foreach pattern $west_units {
        if {[string match $pattern $unit]} {
            set west_area [expr {$west_area + $area}]
            break
        }
    }
}
set column_width [expr {double([lindex $high_x 0] + $macro_width - [lindex $low_x 0]) / $dbu}]
set free_width   [expr {double($core_width) / $dbu - $column_width - 2 * ($halo_pin_edge + $hold_channel_width)}]
set split_x      [expr {$west_area / $synth_cells * $free_width + $halo_pin_edge + $hold_channel_width}]
set endcap_width [expr {double([[$db findMaster $tap_master] getWidth]) / $dbu}]
set least_x      [expr {$min_row_width + 2 * $endcap_width + $halo_pin_edge}]
set expected_x   [expr {max($split_x, $least_x)}]
set column_x     [expr {double([lindex $low_x 0] - [$core xMin]) / $dbu}]
result "column west edge (um in core)" [format %.3f $column_x] \
    [format "%.3f +-%.3f (west %.1f%%)" $expected_x $macro_pitch_x [expr {100 * $west_area / $synth_cells}]] \
    [expr {abs($column_x - $expected_x) <= $macro_pitch_x + 1e-6}]

# ---- Keep-outs ---------------------------------------------------------------

set halo_x [expr {int(round($halo_pin_edge * $dbu))}]
set halo_y [expr {int(round($halo_end_edge * $dbu))}]
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                           [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}

proc overlaps {box keepouts} {
    lassign $box x0 y0 x1 y1
    foreach keepout $keepouts {
        lassign $keepout a0 b0 a1 b1
        if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
            return 1
        }
    }
    return 0
}

set in_halo 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        continue
    }
    set box [$inst getBBox]
    if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepouts]} {
        incr in_halo
    }
}
result "cells inside macro halos" $in_halo 0 [expr {$in_halo == 0}]

set short_rows 0
set rows_in_halo 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $min_row_width * $dbu} {
        incr short_rows
    }
    if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepouts]} {
        incr rows_in_halo
    }
}
result "rows under $min_row_width um" $short_rows 0 [expr {$short_rows == 0}]
result "rows inside macro halos" $rows_in_halo 0 [expr {$rows_in_halo == 0}]

set column_y0 [$core yMax]
set column_y1 [$core yMin]
foreach inst $macros {
    set column_y0 [expr {min($column_y0, [[$inst getBBox] yMin])}]
    set column_y1 [expr {max($column_y1, [[$inst getBBox] yMax])}]
}
set channel [expr {int(round($hold_channel_width * $dbu))}]
set west_edge [expr {[lindex $low_x 0] - $halo_x}]
set east_edge [expr {[lindex $high_x 0] + $macro_width + $halo_x}]
foreach {side x0 x1} [list west [expr {$west_edge - $channel}] $west_edge east $east_edge [expr {$east_edge + $channel}]] {
    set found 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage isSoft] && [$box xMin] <= $x0 && [$box xMax] >= $x1 \
                && [$box yMin] <= $column_y0 && [$box yMax] >= $column_y1} {
            set found 1
        }
    }
    result "hold channel $side" $found "soft blockage [um $channel] um" $found
}

# ---- Pins --------------------------------------------------------------------

proc expected_side {name} {
    switch -glob -- $name {
        rx_rst_n    { return south }
        rx_*        { return west }
        trace_*     { return east }
        trigger*    { return east }
        timestamp*  { return north }
        core_clk    { return south }
        core_rst_n  { return south }
        scan_*      { return south }
    }
    return unknown
}

set wrong_side {}
set wrong_layer {}
set pin_y [dict create]
foreach bterm [$block getBTerms] {
    set name [string map {\\ {}} [$bterm getName]]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
                    lappend wrong_layer $name
                }
            }
        }
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        lappend wrong_side "$name:[llength $bpins]pins"
        continue
    }
    set box [[lindex $bpins 0] getBBox]
    set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    } elseif {[$box yMax] >= [$die yMax]} {
        set side north
    } else {
        set side inside
    }
    if {$side ne [expected_side $name]} {
        lappend wrong_side "$name:$side"
    }
    set expected_layer [expr {$side in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
    if {$layer ne $expected_layer} {
        lappend wrong_layer "$name:$layer"
    }
    dict set pin_y $name [expr {([$box yMin] + [$box yMax]) / 2}]
}
result "pins on the wrong side" [llength $wrong_side] "0 [lrange $wrong_side 0 2]" [expr {[llength $wrong_side] == 0}]
result "pins on the wrong layer" [llength $wrong_layer] "0 [lrange $wrong_layer 0 2]" [expr {[llength $wrong_layer] == 0}]

set previous_top -1
for {set lane 0} {$lane < 4} {incr lane} {
    set data {}
    dict for {name y} $pin_y {
        if {[string match rx_data$lane\\\[* $name]} {
            lappend data $y
        }
    }
    if {[llength $data] != 32 || ![dict exists $pin_y rx_clk$lane] || ![dict exists $pin_y rx_valid$lane]} {
        result "lane $lane pins" [llength $data] "32 data, valid, clock" 0
        continue
    }
    set clock [dict get $pin_y rx_clk$lane]
    set valid [dict get $pin_y rx_valid$lane]
    set mean [expr {[tcl::mathop::+ {*}$data] / 32.0}]
    set below [llength [lmap y $data {expr {$y < $clock ? $y : [continue]}}]]
    set between [llength [lmap y $data {expr {($y - $valid) * ($y - $clock) < 0 ? $y : [continue]}}]]
    set offset [expr {($clock - $mean) / $dbu}]
    result "lane $lane clock centred" [format "%.3f um, %d below" $offset $below] "+-0.048 um, 16 below" \
        [expr {abs($offset) <= 0.048 && $below == 16}]
    result "lane $lane valid beside clock" "$between between" 0 [expr {$between == 0}]
    set all [lsort -integer [concat $data $clock $valid]]
    set below_name [expr {$lane == 0 ? "the die edge" : "lane [expr {$lane - 1}]"}]
    result "lane $lane above $below_name" "[um [lindex $all 0]] .. [um [lindex $all end]]" \
        "above [um [expr {max(0, $previous_top)}]]" [expr {[lindex $all 0] > $previous_top}]
    set previous_top [lindex $all end]
}

# ---- Lane regions ------------------------------------------------------------

for {set lane 0} {$lane < 4} {incr lane} {
    set region [$block findRegion lane_region_$lane]
    if {$region eq "NULL" || [llength [$region getBoundaries]] == 0} {
        result "lane $lane region" missing present 0
        continue
    }
    set box [lindex [$region getBoundaries] 0]
    set outside 0
    set members 0
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            incr members
            set cell [$inst getBBox]
            if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] \
                    || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
                incr outside
            }
        }
    }
    result "lane $lane region members outside" "$outside of $members" 0 [expr {$members > 0 && $outside == 0}]
    result "lane $lane region at west edge" [um [expr {[$box xMin] - [$core xMin]}]] 0 [expr {[$box xMin] == [$core xMin]}]
}

# ---- Scan chains -------------------------------------------------------------

# Clock domain of a register, traced from its clock pin through buffers,
# inverters, clock gates and clock muxes to the functional clock ports.
proc clock_sources {iterm depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth > 40} {
        return unknown
    }
    foreach bterm [$net getBTerms] {
        return [list [$bterm getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return unknown
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    switch -glob -- $cell {
        BUF* - INV* - HB* { set follow {A} }
        ICG*              { set follow {CLK} }
        AO22*             { set follow {A1 A2 B1 B2} }
        default           { return [list "cell:$cell"] }
    }
    set sources {}
    foreach pin $follow {
        lappend sources {*}[clock_sources [$inst findITerm $pin] [expr {$depth + 1}]]
    }
    return $sources
}

proc scan_driver {iterm} {
    # Source of a scan input: a flop's QN or a port, through buffers, hold
    # buffers and pairs of inverters that repair put on the link
    return [trace_back [$iterm getNet] 1]
}

proc trace_back {net ports} {
    lassign [source_pin $net $ports] kind object inversions
    switch -- $kind {
        port    { return "port [string map {\\ {}} [$object getName]][parity $inversions]" }
        pin     { return "pin [string map {\\ {}} [[$object getInst] getName]]/[[$object getMTerm] getName][parity $inversions]" }
        default { return none }
    }
}

# The port or cell pin behind a net, through buffers, hold buffers and
# inverters, as {port BTERM inversions}, {pin ITERM inversions} or {none}
proc source_pin {net ports} {
    set inversions 0
    while {$net ne "NULL"} {
        foreach bterm [expr {$ports ? [$net getBTerms] : {}}] {
            return [list port $bterm $inversions]
        }
        set ports 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match INV* $cell]} {
            incr inversions
        } elseif {![regexp {^(BUF|HB)} $cell]} {
            return [list pin $driver $inversions]
        }
        set net [[$inst findITerm A] getNet]
    }
    return none
}

proc parity {inversions} {
    return [expr {$inversions % 2 ? " inverted" : ""}]
}

proc port_driver {port} {
    # Flop pin behind an output port, through the same cells
    global block
    return [trace_back [[$block findBTerm $port] getNet] 0]
}

# A spare DFFHQN flop may join a chain after a metal-only change, with a
# spare AO22 in front of D as its scan multiplexer: A1 the next state, A2
# scan_en inverted, B1 the scan data and B2 scan_en. No other flop without
# a scan input is taken as a stage.
proc scan_multiplexer {flop} {
    lassign [source_pin [[$flop findITerm D] getNet] 1] kind driver inversions
    if {$kind ne "pin" || ![string match AO22* [[[$driver getInst] getMaster] getName]]
            || [[$driver getMTerm] getName] ne "Y" || $inversions != 0} {
        return [list NULL "D not driven by an AO22 output"]
    }
    set multiplexer [$driver getInst]
    set name        [$multiplexer getName]
    set select      [trace_back [[$multiplexer findITerm B2] getNet] 1]
    set deselect    [trace_back [[$multiplexer findITerm A2] getNet] 1]
    set next_state  [trace_back [[$multiplexer findITerm A1] getNet] 1]
    if {$select ne "port scan_en"} {
        return [list $multiplexer "$name/B2 from $select, not scan_en"]
    }
    if {$deselect ne "port scan_en inverted"} {
        return [list $multiplexer "$name/A2 from $deselect, not scan_en inverted"]
    }
    if {[string match "port scan_en*" $next_state] || $next_state eq "none"} {
        return [list $multiplexer "$name/A1 from $next_state, not a next state"]
    }
    return [list $multiplexer ""]
}

set scan_flops  [dict create]
set spare_flops [dict create]
set plain_flops 0
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|DHL|DLL)} $cell] && [string match spare_* [$inst getName]]} {
        dict set spare_flops [$inst getName] $inst
    } elseif {[string match SDF* $cell]} {
        dict set scan_flops [string map {\\ {}} [$inst getName]] $inst
    } elseif {[regexp {^(DFF|DHL|DLL)} $cell]} {
        incr plain_flops
    }
}
result "flops without scan" $plain_flops 0 [expr {$plain_flops == 0}]

set chains [dict create]
set members [dict create]
set listing [open $chain_file]
while {[gets $listing line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)$} $line -> index clock scan_in scan_out length]} {
        dict set chains $index [list $clock $scan_in $scan_out $length]
    } elseif {[regexp {^(\d+)\s+(\d+)\s+(\S+)$} $line -> index position name]} {
        dict lappend members $index $name
    } else {
        result "chain listing line" unparsed "[string range $line 0 20]" 0
    }
}
close $listing

set chain_count [expr {$lane_chain_count + $core_chain_count}]
result "chain count" [dict size $chains] $chain_count [expr {[dict size $chains] == $chain_count}]

set seen [dict create]
set core_lengths {}
set impure 0
set broken 0
set sync_ends 0
set unreset_ends 0
set missing 0
dict for {index chain} $chains {
    lassign $chain clock scan_in scan_out length
    set names [expr {[dict exists $members $index] ? [dict get $members $index] : {}}]
    set expected_clock [expr {$index < $lane_chain_count ? "rx_clk$index" : "core_clk"}]
    if {$clock ne $expected_clock || [llength $names] != $length || $length == 0} {
        result "chain $index header" "$clock, [llength $names] of $length" $expected_clock 0
        continue
    }
    if {$index >= $lane_chain_count} {
        lappend core_lengths $length
    }
    set previous "port $scan_in"
    set position -1
    set links [dict create]
    set spare_stages {}
    foreach name $names {
        incr position
        if {[dict exists $scan_flops $name]} {
            set inst [dict get $scan_flops $name]
            set scan_data [$inst findITerm SI]
        } elseif {[dict exists $spare_flops $name]
                  && [string match SDF* [[[dict get $spare_flops $name] getMaster] getName]]} {
            set inst [dict get $spare_flops $name]
            set scan_data [$inst findITerm SI]
            lappend spare_stages [list $position $name $inst]
        } elseif {[dict exists $spare_flops $name]
                  && [string match DFFHQN* [[[dict get $spare_flops $name] getMaster] getName]]} {
            set inst [dict get $spare_flops $name]
            lassign [scan_multiplexer $inst] multiplexer fault
            set stage "chain $index stage $position $name"
            if {$multiplexer eq "NULL"} {
                result $stage $fault "AO22 scan multiplexer" 0
                set previous none
                dict incr seen $name
                continue
            }
            if {$fault ne ""} {
                result $stage $fault "AO22 scan multiplexer" 0
            } else {
                result $stage "mux [$multiplexer getName]" "AO22 scan multiplexer" 1
            }
            set scan_data [$multiplexer findITerm B1]
        } else {
            incr missing
            set previous none
            continue
        }
        dict incr seen $name
        set domain {}
        foreach source [clock_sources [$inst findITerm CLK] 0] {
            if {$source in {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}} {
                lappend domain $source
            } elseif {$source ni {scan_clk scan_mode}} {
                lappend domain $source
            }
        }
        if {[lsort -unique $domain] ne $clock} {
            incr impure
        }
        set source [scan_driver $scan_data]
        dict set links $position $source
        if {$source ne $previous} {
            incr broken
        }
        set previous "pin $name/QN"
    }
    set source [port_driver $scan_out]
    dict set links [llength $names] $source
    if {$source ne $previous} {
        incr broken
    }

    # A spare SDFH flop on the chain: SE from scan_en, SI from the stage
    # before it in the listing, QN to the SI of the stage after it
    foreach spare $spare_stages {
        lassign $spare position name inst
        set stage "chain $index stage $position $name"
        set enable [trace_back [[$inst findITerm SE] getNet] 1]
        result "$stage SE" $enable "port scan_en" [expr {$enable eq "port scan_en"}]
        set before [expr {$position == 0 ? "port $scan_in" : "pin [lindex $names [expr {$position - 1}]]/QN"}]
        set source [expr {[dict exists $links $position] ? [dict get $links $position] : "none"}]
        result "$stage SI" $source $before [expr {$source eq $before}]
        set after [expr {$position + 1}]
        set source [expr {[dict exists $links $after] ? [dict get $links $after] : "none"}]
        set load [expr {$after == [llength $names] ? "port $scan_out" : "[lindex $names $after]/SI"}]
        result "$stage QN" "$source at $load" "pin $name/QN" [expr {$source eq "pin $name/QN"}]
    }
    if {[string match $sync_first_stage [lindex $names end]]} {
        incr sync_ends
    }
    set reset_end 0
    foreach pattern $reset_flop_patterns {
        set reset_end [expr {$reset_end || [string match $pattern [lindex $names end]]}]
    }
    if {!$reset_end} {
        incr unreset_ends
    }
}
result "chain members not scan flops" $missing 0 [expr {$missing == 0}]
result "chain links broken" $broken 0 [expr {$broken == 0}]
result "flops outside their chain domain" $impure 0 [expr {$impure == 0}]
result "chains ending on sync stage 1" $sync_ends 0 [expr {$sync_ends == 0}]
result "chains ending on unreset flops" $unreset_ends 0 [expr {$unreset_ends == 0}]
set chained_spares [llength [lmap name [dict keys $spare_flops] {
    expr {[dict exists $seen $name] ? $name : [continue]}
}]]
lappend results [list "spare flops, off the chains" [expr {[dict size $spare_flops] - $chained_spares}] - info]
set unchained [llength [lmap name [dict keys $scan_flops] {expr {[dict exists $seen $name] ? [continue] : $name}}]]
set repeated [llength [lmap count [dict values $seen] {expr {$count > 1 ? $count : [continue]}}]]
result "scan flops not in a chain" $unchained 0 [expr {$unchained == 0}]
result "scan flops in two chains" $repeated 0 [expr {$repeated == 0}]
if {[llength $core_lengths] > 0} {
    set longest [tcl::mathfunc::max {*}$core_lengths]
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    set spread [expr {double($longest - $shortest) / $longest}]
    result "core chain balance" [format "%d..%d (%.2f%%)" $shortest $longest [expr {100 * $spread}]] \
        "[expr {100 * $chain_balance}]%" [expr {$spread <= $chain_balance}]
}

# ---- Routing layers ----------------------------------------------------------

set tech [$db getTech]
set top_level [[$tech findLayer M7] getRoutingLevel]
foreach setting {min_signal_layer max_signal_layer min_clock_layer max_clock_layer} {
    set layer [$tech findLayer [set $setting]]
    set level [expr {$layer eq "NULL" ? 99 : [$layer getRoutingLevel]}]
    result "setting $setting" [set $setting] "M1..M7" [expr {$level >= 1 && $level <= $top_level}]
}
set high_wires 0
set def [open $def_file]
set in_nets 0
while {[gets $def line] >= 0} {
    if {[regexp {^\s*NETS\s} $line]} {
        set in_nets 1
    } elseif {[regexp {^\s*END NETS} $line]} {
        set in_nets 0
    } elseif {$in_nets && [regexp {(ROUTED|NEW|FIXED|COVER)\s+M(\d+)} $line -> status level] && $level > 7} {
        incr high_wires
    }
}
close $def
result "signal wires above M7" $high_wires 0 [expr {$high_wires == 0}]

finish

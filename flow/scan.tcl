# ------------------------------------------------------------------------------
# scan.tcl  scan flop swap and chain stitching
# ------------------------------------------------------------------------------

# ---- Flop swap ---------------------------------------------------------------

# The kit's scan flops have more pins than the plain ones, so the master cannot
# be swapped in place. Each flop is rebuilt under its own name instead.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> edge drive vt]} {
            set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
        } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
            error "flop $master of [$inst getName] has no scan twin"
        } else {
            continue
        }
        set name [$inst getName]
        set location [$inst getLocation]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SE] connect $scan_enable
        $scan_flop setLocation {*}$location
        incr count
    }
    if {$count == 0} {
        error "no flop was swapped for a scan flop"
    }
    global_connect
    puts "scan: $count flops swapped"
}

# ---- Chain stitching ---------------------------------------------------------

proc chain_order {flops} {
    # Serpentine through bands of 4 rows, so that each link stays short.
    set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
    set band_height [expr {4 * $row_height}]
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set band [expr {$y / $band_height}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $key $flop]
    }
    set ordered [lsort -integer -index 1 $keyed]
    set ordered [lsort -integer -index 0 $ordered]
    return [lmap item $ordered {lindex $item 2}]
}

proc split_even {items parts} {
    set groups {}
    set total [llength $items]
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * $total / $parts}]
        set last  [expr {($part + 1) * $total / $parts - 1}]
        lappend groups [lrange $items $first $last]
    }
    return $groups
}

proc location_sorted {flops axis} {
    set keyed [lmap flop $flops {list [lindex [$flop getLocation] $axis] $flop}]
    return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}

proc stitch_scan_chains {listing_file} {
    global lane_chain_count core_chain_count sync_first_stage
    set block [ord::get_db_block]

    # Flops by clock domain
    set domains [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name==CLK"]
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {[llength $clocks] != 1} {
            error "scan flop [$inst getName] sees clocks {$clocks}, not one"
        }
        dict lappend domains [lindex $clocks 0] $inst
    }

    # One chain for each lane, and the core domain in a grid of equal chains
    set chains {}
    for {set lane 0} {$lane < $lane_chain_count} {incr lane} {
        if {![dict exists $domains rx_clk$lane]} {
            error "no scan flop is clocked by rx_clk$lane"
        }
        lappend chains [list rx_clk$lane [chain_order [dict get $domains rx_clk$lane]]]
        dict unset domains rx_clk$lane
    }
    if {[dict keys $domains] ne "core_clk"} {
        error "scan flops in unexpected clock domains: [dict keys $domains]"
    }
    set columns [expr {int(sqrt($core_chain_count))}]
    set rows    [expr {$core_chain_count / $columns}]
    foreach column [split_even [location_sorted [dict get $domains core_clk] 0] $columns] {
        foreach group [split_even [location_sorted $column 1] $rows] {
            lappend chains [list core_clk [chain_order $group]]
        }
    }

    # No chain may end on the first stage of a synchronizer.
    set fixed {}
    foreach chain $chains {
        lassign $chain clock flops
        set last [expr {[llength $flops] - 1}]
        set index $last
        while {$index >= 0 && [string match $sync_first_stage [[lindex $flops $index] getName]]} {
            incr index -1
        }
        if {$index < 0} {
            error "chain on $clock holds only synchronizer first stages"
        }
        if {$index != $last} {
            set end [lindex $flops $index]
            set flops [concat [lreplace $flops $index $index] [list $end]]
        }
        lappend fixed [list $clock $flops]
    }
    set chains $fixed

    # Stitch: scan_in to SI, QN to the next SI, the last QN to scan_out
    set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set index 0
    foreach chain $chains {
        lassign $chain clock flops
        set previous [scan_port_net $block scan_in\[$index\]]
        foreach flop $flops {
            [$flop findITerm SI] connect $previous
            set output [$flop findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_link_${index}_[llength $flops]_[$flop getId]"]
                $output connect $previous
            }
        }
        set out_net [free_output_net $block scan_out\[$index\]]
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
        $buffer setLocation {*}[[lindex $flops end] getLocation]
        $buffer setPlacementStatus PLACED
        incr index
    }
    global_connect

    # Listing for the checks and the shift simulation
    set listing [open $listing_file w]
    puts $listing "# Scan chains of frp, written by flow/scan.tcl. Every SDFH stage inverts (QN to SI)."
    puts $listing [format "# %-5s %-9s %-12s %-13s %s" chain clock scan_in scan_out length]
    set index 0
    foreach chain $chains {
        lassign $chain clock flops
        puts $listing [format "chain %-3d %-9s %-12s %-13s %d" $index $clock scan_in\[$index\] scan_out\[$index\] [llength $flops]]
        incr index
    }
    puts $listing "# chain position instance"
    set index 0
    foreach chain $chains {
        set position 0
        foreach flop [lindex $chain 1] {
            puts $listing "$index $position [string map {\\ {}} [$flop getName]]"
            incr position
        }
        incr index
    }
    close $listing
    puts "scan: [llength $chains] chains written to $listing_file"
}

proc scan_port_net {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "port $port is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

# A scan output is tied low in the RTL. Its driver is cut off, and logic that
# then drives nothing (the tie cells) is removed.
proc free_output_net {block port} {
    set net [scan_port_net $block $port]
    set cut {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
            lappend cut [$iterm getInst]
        }
    }
    while {[llength $cut] > 0} {
        set inst [lindex $cut 0]
        set cut [lrange $cut 1 end]
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set used 1
            }
        }
        if {$used} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL"} {
                $iterm disconnect
                if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
                    lappend cut [[lindex [$input getITerms] 0] getInst]
                }
            }
        }
        odb::dbInst_destroy $inst
    }
    return $net
}

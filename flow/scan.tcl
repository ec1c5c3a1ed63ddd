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
    set gates_opened 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> edge drive vt]} {
            set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
        } elseif {[string match ICG* $master]} {
            # Gates that synthesis infers come with their test enable tied
            # low, which would stop their registers in shift.
            set test_enable [$inst findITerm SE]
            if {[$test_enable getNet] ne $scan_enable} {
                $test_enable disconnect
                $test_enable connect $scan_enable
                incr gates_opened
            }
            continue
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
    puts "scan: $count flops swapped, test enables of $gates_opened clock gates tied to scan_en"
}

# ---- Chain stitching ---------------------------------------------------------

proc chain_order {flops {band_rows 4}} {
    # Serpentine through bands of rows, so that each link stays short.
    set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
    set band_height [expr {$band_rows * $row_height}]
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

    set chains [lmap chain $chains {chain_end_fixed $chain}]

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

    write_chain_listing $chains $listing_file
    puts "scan: [llength $chains] chains written to $listing_file"
}

# ---- Chain ends --------------------------------------------------------------

# A chain ends on a flop that the synchronous reset clears, so that scan_out
# is known after reset, and never on a synchronizer's first stage. The last
# such flop is moved to the end.
proc reset_flops {flops} {
    global sync_first_stage reset_flop_patterns
    set found {}
    set index 0
    foreach flop $flops {
        set name [$flop getName]
        foreach pattern $reset_flop_patterns {
            if {[string match $pattern $name] && ![string match $sync_first_stage $name]} {
                lappend found $index
                break
            }
        }
        incr index
    }
    return $found
}

# A chain cut from the leaf order can hold no reset flop at all. It then
# takes the nearest one of the next chain of its clock, or of the one
# before, from a chain that keeps another.
proc reset_flops_lent {chains} {
    set count [llength $chains]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $chains $index] clock flops
        if {[llength [reset_flops $flops]] > 0} {
            continue
        }
        set lent 0
        foreach {other side} [list [expr {$index + 1}] first [expr {$index - 1}] last] {
            if {$other < 0 || $other >= $count} {
                continue
            }
            lassign [lindex $chains $other] other_clock other_flops
            set found [reset_flops $other_flops]
            if {$other_clock ne $clock || [llength $found] < 2} {
                continue
            }
            set position [lindex $found [expr {$side eq "first" ? 0 : "end"}]]
            lappend flops [lindex $other_flops $position]
            lset chains $other [list $other_clock [lreplace $other_flops $position $position]]
            lset chains $index [list $clock $flops]
            puts "scan: chain $index takes reset flop [[lindex $flops end] getName] from chain $other"
            set lent 1
            break
        }
        if {!$lent} {
            error "chain on $clock holds no reset flop, and no neighbour can lend one"
        }
    }
    return $chains
}

proc chain_end_fixed {chain} {
    global sync_first_stage reset_flop_patterns
    lassign $chain clock flops
    set index [expr {[llength $flops] - 1}]
    while {$index >= 0} {
        set name [[lindex $flops $index] getName]
        set reset 0
        foreach pattern $reset_flop_patterns {
            set reset [expr {$reset || [string match $pattern $name]}]
        }
        if {$reset && ![string match $sync_first_stage $name]} {
            break
        }
        incr index -1
    }
    if {$index < 0} {
        error "chain on $clock holds no reset flop outside the synchronizer first stages"
    }
    set end [lindex $flops $index]
    return [list $clock [concat [lreplace $flops $index $index] [list $end]]]
}

# ---- Chain listing -----------------------------------------------------------

proc write_chain_listing {chains listing_file} {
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
}

# ---- Chains by clock leaf ----------------------------------------------------

# Once the clock trees exist, each domain's flops are chained leaf by leaf:
# the leaf buffers in a serpentine over the core, and the flops of one leaf
# in placement order. Chain neighbours then share a leaf or hang on
# neighbouring leaves, so that the shift path from QN to SI needs no hold
# buffer. The core domain is cut into equal chains again, and each chain
# keeps its scan ports.
proc restitch_scan_chains {old_listing new_listing} {
    global lane_chain_count core_chain_count
    set block [ord::get_db_block]

    # Old chains, their head nets and their tails toward scan_out
    set clocks {}
    set members [dict create]
    set listing [open $old_listing]
    while {[gets $listing line] >= 0} {
        if {[regexp {^chain\s+(\d+)\s+(\S+)} $line -> index clock]} {
            lappend clocks $clock
        } elseif {[regexp {^(\d+)\s+\d+\s+(\S+)$} $line -> index name]} {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "chain $index member $name is not in the design"
            }
            dict lappend members $index $inst
        }
    }
    close $listing
    set chain_count [llength $clocks]
    if {$chain_count != $lane_chain_count + $core_chain_count} {
        error "$old_listing lists $chain_count chains"
    }

    set heads {}
    set tails {}
    for {set index 0} {$index < $chain_count} {incr index} {
        set flops [dict get $members $index]
        lappend heads [[[lindex $flops 0] findITerm SI] getNet]
        lappend tails [scan_tail $block $index [[[lindex $flops end] findITerm QN] getNet]]
    }

    # New order, leaf by leaf
    set domains [dict create]
    for {set index 0} {$index < $chain_count} {incr index} {
        dict lappend domains [lindex $clocks $index] {*}[dict get $members $index]
    }
    set chains {}
    for {set lane 0} {$lane < $lane_chain_count} {incr lane} {
        lappend chains [list rx_clk$lane [leaf_order [dict get $domains rx_clk$lane]]]
    }
    foreach group [split_even [leaf_order [dict get $domains core_clk]] $core_chain_count] {
        lappend chains [list core_clk $group]
    }
    set chains [lmap chain [reset_flops_lent $chains] {chain_end_fixed $chain}]

    # Rewire every scan input, then the tails
    set old_nets {}
    foreach chain $chains {
        foreach flop [lindex $chain 1] {
            set si [$flop findITerm SI]
            lappend old_nets [$si getNet]
            $si disconnect
        }
    }
    set index 0
    foreach chain $chains {
        lassign $chain clock flops
        set previous [lindex $heads $index]
        foreach flop $flops {
            [$flop findITerm SI] connect $previous
            set output [$flop findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_link_${index}_[$flop getId]"]
                $output connect $previous
            }
        }
        set tail [lindex $tails $index]
        $tail disconnect
        $tail connect $previous
        [$tail getInst] setLocation {*}[[lindex $flops end] getLocation]
        incr index
    }
    set removed [remove_idle_buffers $block $old_nets]
    write_chain_listing $chains $new_listing
    puts "scan: [llength $chains] chains ordered by clock leaf, $removed idle link buffers removed"
}

# The input pin that leads from a chain's last flop toward its scan_out port:
# the scan_out buffer, or the first buffer that repair put after the flop.
proc scan_tail {block index net} {
    set port_net [[$block findBTerm scan_out\[$index\]] getNet]
    set hops 0
    while {$port_net ne "NULL" && $hops < 20} {
        set driver [$port_net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        if {[$input getNet] eq $net} {
            return $input
        }
        set port_net [$input getNet]
        incr hops
    }
    error "no buffer path from the last flop of chain $index to scan_out\[$index\]"
}

# Parent of a clock tree cell: the driver of a buffer's input or of a clock
# gate's clock pin. The walk stops at the clock muxes.
proc tree_parent {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
        set input [$inst findITerm A]
    } elseif {[string match ICG* $master]} {
        set input [$inst findITerm CLK]
    } else {
        return NULL
    }
    set driver [[$input getNet] getFirstOutput]
    return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}

proc tree_walk {children node} {
    if {![dict exists $children $node]} {
        return [list $node]
    }
    set ordered {}
    foreach child [chain_order [lsort -unique [dict get $children $node]] 2] {
        lappend ordered {*}[tree_walk $children $child]
    }
    return $ordered
}

# Leaves in the order of a depth-first walk of the clock tree, so that a
# link between two leaves joins branches that split as low as they can.
# Links across branches that split near the root carry most of the clock
# skew, and each needed a shift hold buffer at FF.
proc tree_leaf_order {leaves} {
    set children [dict create]
    set roots {}
    foreach leaf [dict keys $leaves] {
        set node $leaf
        while {1} {
            set parent [tree_parent $node]
            if {$parent eq "NULL"} {
                lappend roots $node
                break
            }
            set known [dict exists $children $parent]
            dict lappend children $parent $node
            if {$known} {
                break
            }
            set node $parent
        }
    }
    set ordered {}
    foreach root [lsort -unique $roots] {
        foreach node [tree_walk $children $root] {
            if {[dict exists $leaves $node]} {
                lappend ordered $node
            }
        }
    }
    return $ordered
}

proc leaf_order {flops} {
    # Leaf buffers in bands of about one leaf's width, or in clock tree
    # order, then each leaf's flops
    set block [ord::get_db_block]
    set leaves [dict create]
    foreach flop $flops {
        set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            error "the clock pin of [$flop getName] has no driver"
        }
        dict lappend leaves [$driver getInst] $flop
    }
    set xs [lmap flop $flops {lindex [$flop getLocation] 0}]
    set ys [lmap flop $flops {lindex [$flop getLocation] 1}]
    set spread_area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                           * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set leaf_rows [expr {max(2, round(sqrt($spread_area / [dict size $leaves]) / $row_height))}]
    if {[setting FRP_CHAIN_ORDER bands] eq "tree"} {
        set leaf_list [tree_leaf_order $leaves]
    } else {
        set leaf_list [chain_order [dict keys $leaves] $leaf_rows]
    }
    set ordered {}
    foreach leaf $leaf_list {
        lappend ordered {*}[chain_order [dict get $leaves $leaf] 2]
    }
    return $ordered
}

# Buffers left without a load once the links moved are removed, with the
# nets that then connect nothing.
proc remove_idle_buffers {block nets} {
    set removed 0
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] > 0} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            lappend nets $input
            incr removed
        }
        if {[llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    return $removed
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

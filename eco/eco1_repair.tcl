# ------------------------------------------------------------------------------
# eco1_repair.tcl  placement and repair limited to the ECO's own cells
# ------------------------------------------------------------------------------

set eco_hold_cell HB1xp67_ASAP7_75t_R
set eco_upsizes   {NOR2x1_ASAP7_75t_R NOR2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R OR2x4_ASAP7_75t_R
                   HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}

# ---- Placement ---------------------------------------------------------------

# Every other cell is locked while the given cells are legalized, and gets
# its own status back afterwards.
proc place_new_cells {cells} {
    set block  [ord::get_db_block]
    set status [dict create]
    foreach inst [$block getInsts] {
        if {[lsearch -exact $cells $inst] < 0} {
            dict set status $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {inst placement} $status {
        $inst setPlacementStatus $placement
    }
    check_placement -verbose
}

# ---- Violations through the touched nets -------------------------------------

# Paths through the given nets that miss setup, or come within the margin of
# hold, at the slow or the fast corner, as {corner delay endpoint slack}
proc touched_failures {net_names hold_margin} {
    set through [get_nets $net_names]
    set ends {}
    foreach corner {ss ff} {
        foreach {delay limit} [list max 0 min $hold_margin] {
            foreach path [find_timing_paths -through $through -scenes $corner -path_delay $delay \
                              -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit] {
                lappend ends [list $corner $delay [get_property $path endpoint] [get_property $path slack] $path]
            }
        }
    }
    return $ends
}

proc record_failures {record title failures} {
    puts $record "$title: [llength $failures]"
    foreach failure $failures {
        lassign $failure corner delay endpoint slack
        puts $record [format "  %-3s %-4s %9.1f  %s" $corner $delay $slack [get_full_name $endpoint]]
    }
}

# ---- Repair ------------------------------------------------------------------

# A hold miss gets a delay cell in front of its endpoint. A setup miss gets
# the ECO's own cells on its path one size up; a miss on a path without such
# a cell is left for the record, since release cells keep their sizes.
# Returns the cells added and the nets that they touch.
proc repair_touched {net_names hold_margin prefix eco_cells record} {
    global eco_hold_cell eco_upsizes
    set added {}
    for {set round 1} {$round <= 3} {incr round} {
        set failures [touched_failures $net_names $hold_margin]
        record_failures $record "round $round, paths through the touched nets that fail" $failures
        if {[llength $failures] == 0} {
            break
        }
        set changed 0
        set buffered {}
        foreach failure $failures {
            lassign $failure corner delay endpoint slack path
            if {$delay eq "min"} {
                if {[get_full_name $endpoint] in $buffered} {
                    continue
                }
                lappend buffered [get_full_name $endpoint]
                set index  [llength $added]
                set buffer [insert_buffer -buffer_cell $eco_hold_cell -load_pins $endpoint \
                                -buffer_name ${prefix}_hold_$index -net_name ${prefix}_hold_net_$index]
                set buffer [[ord::get_db_block] findInst [get_full_name $buffer]]
                lappend added $buffer
                set net_names [concat $net_names [lmap iterm [$buffer getITerms] {
                    expr {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] ? [[$iterm getNet] getName] : [continue]}
                }]]
                incr changed
                continue
            }
            foreach point [get_property $path points] {
                set inst [[sta::sta_to_db_pin [get_property $point pin]] getInst]
                set master [[$inst getMaster] getName]
                set size [lsearch -exact $eco_upsizes $master]
                if {([lsearch -exact $eco_cells $inst] >= 0 || [lsearch -exact $added $inst] >= 0)
                    && $size >= 0 && $size % 2 == 0} {
                    replace_cell [get_cells [$inst getName]] [lindex $eco_upsizes [expr {$size + 1}]]
                    puts $record "  $master of [$inst getName] upsized"
                    incr changed
                }
            }
        }
        if {$changed == 0} {
            break
        }
        estimate_parasitics -placement
    }
    return [list $added $net_names]
}

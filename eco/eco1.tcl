# ------------------------------------------------------------------------------
# eco1.tcl  held trigger pulses on the routed release 1.0 layout
# ------------------------------------------------------------------------------

source flow/config.tcl
set release_dir    [setting FRP_RELEASE_BUILD build/frp]
set input_database $release_dir/final/frp.odb
set release_spef   $release_dir/eco/frp_eco.spef
set ::clock_tree_built 1
source flow/setup.tcl
source flow/reports.tcl
source eco/eco1_repair.tcl

set eco_dir $build_dir/eco
set cts_dir $build_dir/cts
file mkdir $eco_dir $cts_dir

set db    [ord::get_db]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
foreach corner [dict keys $corner_list] {
    read_spef -corner $corner $release_spef
}

set fillers        [concat {*}[lmap vt $vt_list {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
set physical_cells [concat $tap_master $fillers]
set record [open $eco_dir/eco1.rpt w]
puts $record "ECO 1, held trigger pulses, on $input_database with $release_spef"

# ---- Queries -----------------------------------------------------------------

# The driver of a net, seen through buffers and inverters, as the instance
# and the number of inversions between its output and the net
proc source_of {net} {
    set inversions 0
    for {set hops 0} {$hops < 40} {incr hops} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "net [$net getName] has no driver"
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master kind]} {
            if {$kind eq "INV"} {
                incr inversions
            }
            set net [[$inst findITerm A] getNet]
            continue
        }
        return [list $inst [$driver getMTerm] $inversions]
    }
    error "no driver within 40 buffers of [$net getName]"
}

proc input_pins {inst} {
    lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
    }
}

proc inst_distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# ---- Trigger registers -------------------------------------------------------

# Each trigger port is traced back through its port buffer and inverter to
# the register that drives it. Its D net is the gated next value of the line,
# in true polarity, and the register's data cell takes the active-high core
# reset on one input.
set lines {}
for {set line 0} {$line < 8} {incr line} {
    set port_net [[$block findBTerm trigger\[$line\]] getNet]
    lassign [source_of $port_net] register output inversions
    set register_name [$register getName]
    set plain_name    [string map {\\ {}} $register_name]
    if {![string match "u_trace_packer.trigger\\\[$line\\\]*" $plain_name] || [$output getName] ne "QN"} {
        error "trigger\[$line\] is driven by $register_name/[$output getName]"
    }
    if {$inversions % 2 != 1} {
        error "trigger\[$line\] sees QN of $register_name through an even number of inverters"
    }
    set d_net [[$register findITerm D] getNet]
    lassign [source_of $d_net] data_cell data_pin data_inversions

    set reset_net ""
    foreach iterm [input_pins $data_cell] {
        lassign [source_of [$iterm getNet]] origin origin_pin origin_inversions
        if {[string match "u_core_reset_sync.stage2*" [$origin getName]]} {
            # QN holds the inverse of the synchronized active-low reset.
            if {$origin_inversions % 2 == 0 && [$origin_pin getName] eq "QN"} {
                set reset_net [$iterm getNet]
            }
        }
    }
    if {$reset_net eq ""} {
        error "no active-high core reset into [$data_cell getName], the data cell of $register_name"
    }
    lappend lines [dict create line $line register $register d_net $d_net reset_net $reset_net \
                       q_net [[$register findITerm QN] getNet] se_net [[$register findITerm SE] getNet]]
    puts $record [format "trigger\[%d\]  register %s  D %s  reset %s  QN %s" $line $register_name \
                      [$d_net getName] [$reset_net getName] [[$register findITerm QN] getName]]
}

# ---- Timing before the change ------------------------------------------------

proc endpoint_slack {pin corner delay} {
    set path [lindex [find_timing_paths -to $pin -scenes $corner -path_delay $delay -sort_by_slack] 0]
    if {$path eq ""} {
        return "none"
    }
    return [format %.1f [get_property $path slack]]
}

proc record_line_timing {record lines title} {
    puts $record $title
    puts $record [format "  %-34s %9s %9s %9s %9s" endpoint setup_ss setup_ff hold_ss hold_ff]
    foreach entry $lines {
        set pins [list [get_full_name [get_pins -of_objects [get_cells [[dict get $entry register] getName]] -filter "name==D"]]]
        if {[dict exists $entry hold]} {
            lappend pins [get_full_name [get_pins -of_objects [get_cells [[dict get $entry hold] getName]] -filter "name==D"]]
        }
        lappend pins "trigger\[[dict get $entry line]\]"
        foreach pin $pins {
            set object [expr {[string match trigger* $pin] ? [get_ports $pin] : [get_pins $pin]}]
            puts $record [format "  %-34s %9s %9s %9s %9s" [string range $pin end-33 end] \
                [endpoint_slack $object ss max] [endpoint_slack $object ff max] \
                [endpoint_slack $object ss min] [endpoint_slack $object ff min]]
        }
    }
}

record_line_timing $record $lines "trigger paths before the change (release parasitics)"

# ---- Clock leaves of core_clk ------------------------------------------------

# A leaf is a buffer that drives register clock pins. The candidates are the
# leaves of the tree that clocks the trigger registers, below the same root.
proc clock_root {net} {
    lassign [source_of $net] root
    return [$root getName]
}

set leaves [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        dict set leaves [[$driver getInst] getName] [$driver getInst]
    }
}
set trigger_root [clock_root [[[dict get [lindex $lines 0] register] findITerm CLK] getNet]]
set core_leaves [dict filter $leaves script {name leaf} {
    expr {[clock_root [[$leaf findITerm Y] getNet]] eq $trigger_root}
}]
puts $record "clock leaves below $trigger_root: [dict size $core_leaves]"

# ---- Netlist edit ------------------------------------------------------------

# Per line: a hold register loads the same D net as the trigger register, and
# the trigger register takes D | (~reset & hold). The hold register's QN is
# the inverse of the hold value, so a NOR2 with the reset forms the second
# term and an OR2 joins it to the old D.
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
set nor_master  [$db findMaster NOR2x1_ASAP7_75t_R]
set or_master   [$db findMaster OR2x2_ASAP7_75t_R]
set added {}
set new_sinks {}

remove_fillers
global_route -start_incremental

set edited {}
foreach entry $lines {
    set line     [dict get $entry line]
    set register [dict get $entry register]
    lassign [$register getLocation] x y

    set hold [odb::dbInst_create $block $flop_master "u_trace_packer.trigger_hold\\\[$line\\\]\$_SDFF_PP0_"]
    set nor  [odb::dbInst_create $block $nor_master "eco1_trigger_hold_gate_$line"]
    set or   [odb::dbInst_create $block $or_master "eco1_trigger_join_$line"]
    foreach inst [list $hold $nor $or] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend added $inst
    }
    lappend new_sinks $hold

    set hold_q  [odb::dbNet_create $block "eco1_trigger_hold_q_$line"]
    set gated   [odb::dbNet_create $block "eco1_trigger_hold_gated_$line"]
    set joined  [odb::dbNet_create $block "eco1_trigger_next_$line"]

    # Scan: the hold register follows the trigger register in its chain.
    set q_net [dict get $entry q_net]
    set successor ""
    foreach iterm [$q_net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $register} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
            set successor $iterm
        } elseif {[string match BUF* $master] || [string match HB* $master]} {
            set successor $iterm
        }
    }
    if {$successor eq ""} {
        error "no scan successor on [$q_net getName]"
    }
    $successor disconnect
    $successor connect $hold_q

    [$hold findITerm D]   connect [dict get $entry d_net]
    [$hold findITerm SE]  connect [dict get $entry se_net]
    [$hold findITerm SI]  connect $q_net
    [$hold findITerm QN]  connect $hold_q

    [$nor findITerm A] connect [dict get $entry reset_net]
    [$nor findITerm B] connect $hold_q
    [$nor findITerm Y] connect $gated

    [$or findITerm A] connect [dict get $entry d_net]
    [$or findITerm B] connect $gated
    [$or findITerm Y] connect $joined

    set register_d [$register findITerm D]
    $register_d disconnect
    $register_d connect $joined

    dict set entry hold $hold
    dict set entry successor [[$successor getInst] getName]
    lappend edited $entry
    puts $record [format "trigger\[%d\]  hold %s, scan %s -> hold -> %s" $line [$hold getName] \
                      [$register getName] [[$successor getInst] getName]]
}
set lines $edited
global_connect
write_db $eco_dir/eco1_1_netlist.odb

# ---- Scan chain listing ------------------------------------------------------

# The release listing with each hold register after its trigger register
set listing_in  [open $release_dir/cts/scan_chains.txt]
set listing     [split [string trimright [read $listing_in]] \n]
close $listing_in
set follows [dict create]
foreach entry $lines {
    dict set follows [string map {\\ {}} [[dict get $entry register] getName]] \
        [string map {\\ {}} [[dict get $entry hold] getName]]
}
set members [dict create]
foreach text $listing {
    if {[regexp {^(\d+)\s+\d+\s+(\S+)$} $text -> chain name]} {
        dict lappend members $chain $name
        if {[dict exists $follows $name]} {
            dict lappend members $chain [dict get $follows $name]
        }
    }
}
set out [open $cts_dir/scan_chains.txt w]
foreach text $listing {
    if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\d+$} $text -> chain clock scan_in scan_out]} {
        puts $out [format "chain %-3d %-9s %-12s %-13s %d" $chain $clock $scan_in $scan_out \
                       [llength [dict get $members $chain]]]
    } elseif {[string match "# chain position*" $text]} {
        puts $out $text
        break
    } else {
        puts $out [string map {"written by flow/scan.tcl" "written by flow/scan.tcl, ECO 1 added"} $text]
    }
}
dict for {chain names} $members {
    set position 0
    foreach name $names {
        puts $out "$chain $position $name"
        incr position
    }
}
close $out

# ---- Placement ---------------------------------------------------------------

# Every release cell is locked, so that only the new cells are legalized.
place_new_cells $added
foreach inst $added {
    puts $record [format "placed %-40s %-22s at %s" [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
}

# Each hold register hangs on the leaf buffer nearest to its place.
foreach entry $lines {
    set hold [dict get $entry hold]
    set leaf ""
    dict for {name candidate} $core_leaves {
        if {$leaf eq "" || [inst_distance $candidate $hold] < [inst_distance $leaf $hold]} {
            set leaf $candidate
        }
    }
    [$hold findITerm CLK] connect [[$leaf findITerm Y] getNet]
    puts $record [format "clock  %-40s leaf %s at %s, %.1f um away" [$hold getName] [$leaf getName] \
                      [$leaf getLocation] [expr {[inst_distance $leaf $hold] / 1000.0}]]
}
write_db $eco_dir/eco1_2_placed.odb

# ---- Touched nets ------------------------------------------------------------

# Every net on a new cell, and the nets whose pins changed
set touched [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach entry $lines {
    foreach net [list [dict get $entry q_net] [[[dict get $entry register] findITerm D] getNet]] {
        dict set touched [$net getName] $net
    }
}

# ---- Timing repair on the touched nets ---------------------------------------

# In the functional mode scan_en is freed, so that the new scan links are
# timed for hold as well. The shift pass checks them again with scan_clk.
set hold_margin [setting FRP_ECO1_HOLD_MARGIN 2]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
lassign [repair_touched [dict keys $touched] $hold_margin eco1_func $added $record] repair_cells touched_names
set_case_analysis 0 [get_ports scan_en]
if {[llength $repair_cells]} {
    place_new_cells $repair_cells
    lappend added {*}$repair_cells
}
foreach name $touched_names {
    dict set touched $name [$block findNet $name]
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts $record "cells added: [llength $added], nets touched: [dict size $touched]"
set list_file [open $eco_dir/eco1_touched.txt w]
puts $list_file "cells [lmap inst $added {$inst getName}]"
puts $list_file "nets [dict keys $touched]"
close $list_file

global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt
estimate_parasitics -global_routing
record_line_timing $record $lines "trigger paths after repair (global route estimate)"
write_db $eco_dir/eco1_3_repaired.odb

# ---- Routing -----------------------------------------------------------------

detailed_route \
    -bottom_routing_layer $min_signal_layer \
    -top_routing_layer    $max_signal_layer \
    -output_drc           $eco_dir/route_drc.rpt \
    -verbose 1
check_antennas -report_file $eco_dir/antenna.rpt
write_db $eco_dir/eco1_4_routed.odb

# ---- Fill --------------------------------------------------------------------

filler_placement $fillers
global_connect
check_placement -verbose
write_db $eco_dir/eco1_5_filled.odb

# ---- Extracted timing --------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/eco1_5_filled.spef
foreach corner [dict keys $corner_list] {
    read_spef -corner $corner $eco_dir/eco1_5_filled.spef
}
record_line_timing $record $lines "trigger paths after routing (extracted)"
report_timing_summary $eco_dir/timing_summary_func.rpt
close $record

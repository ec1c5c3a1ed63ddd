# ------------------------------------------------------------------------------
# cts.tcl  clock trees, timing repair and legalization
# ------------------------------------------------------------------------------

source flow/config.tcl
set input_database $place_dir/frp_placed.odb
source flow/setup.tcl
source flow/reports.tcl
source flow/scan.tcl

set cts_dir $build_dir/cts
file mkdir $cts_dir

set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
estimate_parasitics -placement

# ---- Clock muxes at their pins ------------------------------------------------

# Each clock mux is moved to its clock pin, and the mux and the net from the
# pin are kept as they are, so that no buffer or Vt swap lands between pin
# and mux. Every tree then starts at its mux output.
set core [$block getCoreArea]
foreach port [get_ports {core_clk rx_clk*}] {
    set bterm [$block findBTerm [get_full_name $port]]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    foreach iterm [[$bterm getNet] getITerms] {
        set mux [$iterm getInst]
        set master [$mux getMaster]
        set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin_box xMin]))}]
        set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin_box yMin]))}]
        $mux setLocation $x $y
        set_dont_touch [get_cells [$mux getName]]
    }
    set_dont_touch [get_nets [[$bterm getNet] getName]]
}
detailed_placement
estimate_parasitics -placement

# ---- Clock trees -------------------------------------------------------------

# LVT buffers only, the Vt of the flops and clock muxes, so that the rx
# trees reach their capture flops within 120 ps. Leaves of 40 sinks give
# each rx tree two levels below its mux. A slew aim of 60 ps at SS keeps
# the core_clk tree near 310 ps of insertion, where 50 ps gave 348 ps on
# the same placement.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root    BUFx16f_ASAP7_75t_L

set tree_options {}
if {$cts_cluster_diameter ne ""} {
    lappend tree_options -sink_clustering_max_diameter $cts_cluster_diameter
}
if {$cts_sink_slew ne ""} {
    lappend tree_options -max_sink_slew $cts_sink_slew
} else {
    lappend tree_options -max_slew $cts_max_slew
}

clock_tree_synthesis \
    -buf_list             $clock_buffers \
    -root_buf             $clock_root \
    -max_skew             $cts_max_skew \
    -sink_clustering_size $cts_cluster_size \
    -no_gate_clones \
    {*}$tree_options

report_cts -out_file $cts_dir/cts.rpt

# ---- Spare flops -------------------------------------------------------------

# The tree builder stops on a dont_touch flop, so spare flops are held from
# here on, ahead of every repair.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_flop_* [$inst getName]] && ![string match *_tie [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# The spares and the identification tie pairs are locked where the placement
# stage legalized them, so that hold buffers and repairs flow round them and
# no island or pair is pulled apart. Locked before the tree is built, they
# were obstacles to the tree builder and added 30 ps of insertion.
set ident_prefix [lindex [split [setting FRP_IDENT_CELLS ""] "\["] 0]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] || ($ident_prefix ne "" && [string first $ident_prefix $name] == 0)} {
        $inst setPlacementStatus LOCKED
    }
}

# ---- Macro clocks one level up -----------------------------------------------

# Below each bank's write and read gates the tree builder puts a root buffer
# and one leaf buffer for each macro, so that the macros' clock pins arrive
# after most registers. The macros ask for 50 ps of hold at every input, and
# nearly every path into them then needed hold buffers. Each macro clock pin
# moves to the root buffer's output, one stage earlier, and the idle leaf
# buffers are removed. Setup into the macros keeps over 150 ps at SS.
set macro_leaves {}
foreach macro [get_cells -hierarchical -filter "ref_name==$macro_master"] {
    foreach pin [get_pins -of_objects $macro -filter "direction==input && is_clock"] {
        set iterm [sta::sta_to_db_pin $pin]
        set leaf  [[[$iterm getNet] getFirstOutput] getInst]
        set root_net [[$leaf findITerm A] getNet]
        set root  [[$root_net getFirstOutput] getInst]
        if {![string match BUF* [[$leaf getMaster] getName]] || ![string match BUF* [[$root getMaster] getName]]} {
            continue
        }
        $iterm disconnect
        $iterm connect $root_net
        lappend macro_leaves $leaf
    }
}
set idle_leaves {}
foreach leaf [lsort -unique $macro_leaves] {
    set loads [lmap iterm [[[$leaf findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 0} {
        lappend idle_leaves $leaf
    }
}
foreach leaf $idle_leaves {
    set net [[$leaf findITerm Y] getNet]
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $net
}
puts "macro clocks: [llength $macro_leaves] pins moved up one stage, [llength $idle_leaves] leaf buffers removed"

# ---- Bank clock gates one level up -------------------------------------------

# Each bank's write and read gate hangs on a buffer of the register tree
# and drives the bank's two macro clock pins through one more buffer. The
# macros ask for 50 ps of hold at every input, so every picosecond that
# their clock leads the registers driving them saves hold buffers. With
# FRP_MACRO_CLOCK_EARLY naming a buffer cell, the bank gates leave their
# tree buffers and take one buffer of that cell of their own, placed
# among them and driven from the net one level up. Hung on that net
# directly, the gates' column wire slowed the buffers beside them by up
# to 30 ps and doubled the register tree's spread (run d0h-3), and driving
# the macros from the gates alone made them 40 ps later (run d0h-2).
#
# FRP_MACRO_CLOCK_DELAY, a buffer cell and a count, puts that many buffers
# of the cell ahead of the gates' own buffer, so that the macros' lead can
# be set finer than a tree level.
lassign [setting FRP_MACRO_CLOCK_EARLY ""] early_buffer early_levels
lassign [setting FRP_MACRO_CLOCK_DELAY ""] delay_buffer delay_count
if {$delay_buffer eq ""} {
    set delay_count 0
} elseif {$early_buffer eq "" || ![string is integer -strict $delay_count] || $delay_count < 1} {
    error "FRP_MACRO_CLOCK_DELAY takes a buffer cell and a count, with FRP_MACRO_CLOCK_EARLY set,\
        not '[setting FRP_MACRO_CLOCK_DELAY ""]'"
}
if {$early_buffer ne ""} {
    if {![string is integer -strict $early_levels] || $early_levels < 1} {
        error "FRP_MACRO_CLOCK_EARLY takes a buffer cell and a number of tree levels, not '[setting FRP_MACRO_CLOCK_EARLY ""]'"
    }
    set bank_gates {}
    foreach macro [get_cells -hierarchical -filter "ref_name==$macro_master"] {
        foreach pin [get_pins -of_objects $macro -filter "direction==input && is_clock"] {
            set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            set gate_out [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
            if {$gate_out ne "NULL" && [string match ICG* [[[$gate_out getInst] getMaster] getName]]} {
                lappend bank_gates [$gate_out getInst]
            }
        }
    }

    # Gates by the net above their tree buffer
    set by_upper [dict create]
    foreach gate [lsort -unique $bank_gates] {
        set leaf_out [[[$gate findITerm CLK] getNet] getFirstOutput]
        if {$leaf_out eq "NULL" || ![string match BUF* [[[$leaf_out getInst] getMaster] getName]]} {
            continue
        }
        set upper_net [[[$leaf_out getInst] findITerm A] getNet]
        for {set level 1} {$level < $early_levels} {incr level} {
            set upper_out [$upper_net getFirstOutput]
            if {$upper_out eq "NULL" || ![string match BUF* [[[$upper_out getInst] getMaster] getName]]} {
                break
            }
            set upper_net [[[$upper_out getInst] findITerm A] getNet]
        }
        dict lappend by_upper $upper_net $gate
    }
    if {[dict size $by_upper] == 0} {
        error "FRP_MACRO_CLOCK_EARLY is set, but no bank clock gate hangs on a tree buffer"
    }

    set dbu [$block getDbUnitsPerMicron]
    set count 0
    dict for {upper_net gates} $by_upper {
        set x 0.0
        set y 0.0
        set clock_pins {}
        foreach gate $gates {
            lassign [$gate getLocation] gate_x gate_y
            set x [expr {$x + $gate_x / double($dbu) / [llength $gates]}]
            set y [expr {$y + $gate_y / double($dbu) / [llength $gates]}]
            set clock_pin [$gate findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect $upper_net
            lappend clock_pins [get_pins [$gate getName]/CLK]
        }
        insert_buffer -buffer_cell $early_buffer -load_pins $clock_pins -location [list $x $y] \
            -buffer_name bank_clock_early -net_name bank_clock_early

        # Delay buffers ahead of the gates' own buffer, each inserted at its input
        set early_name [[[[[[lindex $gates 0] findITerm CLK] getNet] getFirstOutput] getInst] getName]
        for {set stage 0} {$stage < $delay_count} {incr stage} {
            insert_buffer -buffer_cell $delay_buffer -load_pins [list [get_pins $early_name/A]] \
                -location [list $x $y] -buffer_name bank_clock_delay -net_name bank_clock_delay
        }
        incr count
    }
    puts "macro clocks: [llength [lsort -unique $bank_gates]] bank gates on $count buffers ($early_buffer), $early_levels tree levels up,\
        $delay_count delay buffers ahead of each"
}

# ---- Lane trees of two levels ------------------------------------------------

# The rx insertion budget of 120 ps holds the clock mux, one root buffer and
# one level of leaf buffers. Where the tree builder puts a middle level of
# buffers under a lane's root, about 16 ps are added, so those buffers are
# removed and the root drives the leaves. The builder has no bound of its
# own for these nets: built in a call of their own, the lane trees came out
# alike at cluster sizes of 40 and 80. It put a middle level under one lane
# of the 1.25 GHz grade (2 buffers) and of the low-power revision, whose
# slew aim is 70 ps (3 buffers), and under none in release 1.0.
proc input_loads {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

for {set lane 0} {$lane < 4} {incr lane} {
    set mux  [lindex [get_cells "*lane?$lane?*rx_clock_mux*gate*"] 0]
    set root [[lindex [input_loads [[[sta::sta_to_db_inst $mux] findITerm Y] getNet]] 0] getInst]
    set middle {}
    foreach iterm [input_loads [[$root findITerm Y] getNet]] {
        set buffer [$iterm getInst]
        set below [lmap load [input_loads [[$buffer findITerm Y] getNet]] {[[$load getInst] getMaster] getName}]
        if {[string match BUF* [[$buffer getMaster] getName]] && [llength $below] > 0
            && [lsearch -not -glob $below BUF*] < 0} {
            lappend middle [$buffer getName]
        }
    }
    if {[llength $middle] > 0} {
        remove_buffers {*}$middle
    }
    puts "lane $lane: [llength $middle] middle tree buffers removed"
}

# ---- Lane trees in their regions ---------------------------------------------

# The tree builder places its buffers outside any group. Each buffer that
# drives an rx tree joins its lane's group, so that legalization keeps the
# tree in the region at the lane's pins.
for {set lane 0} {$lane < 4} {incr lane} {
    set group [$block findGroup lane_group_$lane]
    set joined 0
    foreach cell [get_fanout -from [get_ports rx_clk$lane] -only_cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [$inst getGroup] ne "NULL"} {
            continue
        }
        $group addInst $inst
        incr joined
    }
    puts "lane $lane: $joined tree cells joined lane_group_$lane"
}

# ---- Scan chains by clock leaf ------------------------------------------------

restitch_scan_chains $place_dir/scan_chains.txt $cts_dir/scan_chains.txt

# ---- Lane data delay ---------------------------------------------------------

# A BUFx4 follows the two BUFx2 at every capture flop, because lightly
# loaded BUFx2 stages leave the data 25 ps ahead of the rx clock tree at SS
# and 19 ps at FF, and the BUFx4 adds 25 ps and 14 ps there. The port
# buffers are held at the LVT port buffer cell, because timing repair
# otherwise makes them RVT cells of mixed sizes, which spread a lane by
# 10 ps at SS.
set delay_cells {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}
for {set lane 0} {$lane < 4} {incr lane} {
    set group [$block findGroup lane_group_$lane]
    set lane_ports [get_ports [list rx_valid$lane rx_data${lane}*]]

    foreach port $lane_ports {
        foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
            set cell [get_cells [[$iterm getInst] getName]]
            replace_cell $cell $port_buffer
            set_dont_touch $cell
        }
    }

    foreach pin [get_fanout -from $lane_ports -endpoints_only] {
        set flop [$block findInst [get_full_name [$pin instance]]]
        set location [lmap value [$flop getLocation] {expr {double($value) / [$block getDbUnitsPerMicron]}}]
        foreach delay_cell $delay_cells {
            set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $pin -location $location \
                            -buffer_name lane${lane}_data_delay -net_name lane${lane}_data_delay]
            $group addInst [$block findInst [get_full_name $buffer]]
            set_dont_touch $buffer
        }
    }
}

# ---- Scan clock to the lanes -------------------------------------------------

# In shift every register runs on scan_clk through its own mux, and each
# lane tree is about 170 ps shorter than the core tree at SS. The lane to core
# crossings and the scan ports of the lane chains then miss hold in shift.
# A chain of buffers on scan_clk ahead of the four lane muxes gives the lane
# registers the core registers' mean arrival in shift, less a lead of 15 ps
# at SS. The lead keeps the lane capture flops ahead of the tester's input
# timing, which counts from the mean arrival, and costs only a few hold
# buffers on the lane to core paths. The functional lane clocks never pass
# it.
proc tree_latency {clock mux corner} {
    set total 0.0
    set pins [register_clock_pins $clock]
    foreach pin $pins {
        lassign [clock_edge_arrival $pin $clock $corner] early late
        set total [expr {$total + [mid $early $late]}]
    }
    lassign [clock_edge_arrival [get_pins -of_objects $mux -filter "name==Y"] $clock $corner] early late
    return [expr {$total / [llength $pins] - [mid $early $late]}]
}

proc scan_clock_delay {mux} {
    lassign [clock_edge_arrival [get_pins -of_objects $mux -filter "name==B1"] core_clk ss] early late
    return [mid $early $late]
}

# Shift arrival at the registers behind each mux, less the mux itself
proc shift_arrivals {} {
    global lane_muxes lane_trees core_mux core_tree
    set lanes [lmap mux $lane_muxes tree $lane_trees {expr {[scan_clock_delay $mux] + $tree}}]
    return [list [tcl::mathfunc::min {*}$lanes] [expr {[scan_clock_delay $core_mux] + $core_tree}]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_mux   [get_cells *core_clock_mux*gate*]
set core_tree  [tree_latency core_clk $core_mux ss]
set lane_muxes {}
set lane_trees {}
for {set lane 0} {$lane < 4} {incr lane} {
    set mux [get_cells "*lane?$lane?*rx_clock_mux*gate*"]
    lappend lane_muxes $mux
    lappend lane_trees [tree_latency rx_clk$lane $mux ss]
}
set lane_scan_pins [lmap mux $lane_muxes {get_pins -of_objects $mux -filter "name==B1"}]

# scan_clk is timed as data from a temporary input delay while the chain
# is built, since the functional mode defines no scan clock.
set_input_delay 0 -clock core_clk [get_ports scan_clk]
unset_dont_touch $lane_muxes
set scan_buffer BUFx4_ASAP7_75t_L
set lane_lead   15.0
set stages 0
lassign [shift_arrivals] lane_arrival core_arrival
set shortfall [expr {$core_arrival - $lane_lead - $lane_arrival}]
while {$lane_arrival < $core_arrival - $lane_lead} {
    set shortfall [expr {$core_arrival - $lane_lead - $lane_arrival}]
    set buffer [insert_buffer -buffer_cell $scan_buffer -load_pins $lane_scan_pins -load_pins_on_diff_nets \
                    -buffer_name lane_scan_delay -net_name lane_scan_delay]
    set_dont_touch $buffer
    incr stages
    if {$stages > 40} {
        error "the scan clock chain to the lanes passed 40 buffers"
    }
    estimate_parasitics -placement
    lassign [shift_arrivals] lane_arrival core_arrival
}

# One buffer moves the lanes by about 45 ps at SS, so the last one is sized,
# or removed, to bring the lanes nearest their target.
if {$stages > 0} {
    set best_master [get_property $buffer ref_name]
    set best_error  [expr {abs($lane_arrival + $lane_lead - $core_arrival)}]
    unset_dont_touch $buffer
    foreach master {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                    BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
        replace_cell $buffer $master
        estimate_parasitics -placement
        lassign [shift_arrivals] lane_arrival core_arrival
        if {abs($lane_arrival + $lane_lead - $core_arrival) < $best_error} {
            set best_master $master
            set best_error  [expr {abs($lane_arrival + $lane_lead - $core_arrival)}]
        }
    }
    replace_cell $buffer $best_master
    set_dont_touch $buffer
    if {$shortfall < $best_error} {
        unset_dont_touch $buffer
        remove_buffers $buffer
        incr stages -1
    }
    estimate_parasitics -placement
    lassign [shift_arrivals] lane_arrival core_arrival
}
unset_input_delay -clock core_clk [get_ports scan_clk]
set_dont_touch $lane_muxes
puts [format "scan clock to the lanes: %d buffers, lane %.1f ps, core %.1f ps from scan_clk at SS" \
          $stages $lane_arrival $core_arrival]

detailed_placement

# ---- Constraints behind the tree ---------------------------------------------

# Port delays count from the mean register arrival once the tree exists, so
# the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_trees $cts_dir/clock_tree_before_repair.rpt
report_timing_summary $cts_dir/timing_before_repair.rpt

# ---- Timing repair -----------------------------------------------------------

set setup_margin $cts_setup_margin
set hold_margin  $cts_hold_margin

# The kit's hold buffers fall under the dont-use pattern for weak cells.
# They are freed for hold repair alone.
set hold_cells [get_lib_cells */HB*_ASAP7_75t_R]

# Sign-off found rebuffered pins and scan enable pins up to 19 ps over their
# 320 ps slew limit at SS. Design rules are repaired first, with a margin
# and with scan_en freed, so that the scan enable tree is buffered too.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin

# scan_en is freed for hold repair, so that the shift paths from each QN to
# the next SI are repaired on the same trees as the functional paths. Chain
# neighbours often hang on different branches of the tree, and about 10,000
# of these paths sit within 10 ps at FF. The small margin keeps the hold
# buffers near 7,500 instead of 10,300; the routed stages repair again.
unset_case_analysis [get_ports scan_en]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ---- Reports -----------------------------------------------------------------

report_clock_trees $cts_dir/clock_tree.rpt
report_timing_summary $cts_dir/timing_summary.rpt
report_checks -scenes ss -path_delay max -group_path_count 3 -fields {slew capacitance fanout} > $cts_dir/timing_ss.rpt
report_checks -scenes ff -path_delay min -group_path_count 3 -fields {slew capacitance fanout} > $cts_dir/hold_ff.rpt
report_checks -scenes ss -path_delay min -group_path_count 3 > $cts_dir/hold_ss.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $cts_dir/design_rules.rpt
report_design_area

# ---- Save --------------------------------------------------------------------

write_db      $cts_dir/frp_cts.odb
write_def     $cts_dir/frp_cts.def
write_sdc     $cts_dir/frp_cts.sdc

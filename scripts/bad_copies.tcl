# ------------------------------------------------------------------------------
# bad_copies.tcl  faulty database copies for the check selftests
# ------------------------------------------------------------------------------

source scripts/check_session.tcl

set fault       [setting FRP_FAULT ""]
set copy_dir    [setting FRP_COPY_DIR build/checks/selftest]
set copy_file   $copy_dir/$fault.odb
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
file mkdir $copy_dir

# ---- Lane delay --------------------------------------------------------------

# Six extra buffers in front of one capture flop of lane 2 lengthen its
# data path by far more than the offset window. They overlap the flop, which
# timing ignores, because a filled database leaves no room to legalize them.
if {$fault eq "lane_delay"} {
    set pin  [get_pins {gen_lane[2].u_lane_rx.capture_data[7]$_DFF_P_/D}]
    set flop [$block findInst [get_full_name [$pin instance]]]
    set location [lmap value [$flop getLocation] {expr {double($value) / $dbu}}]
    # After routing, the clock tree stage marks the matched lane data nets
    # dont-touch; the copy frees the one that it edits.
    unset_dont_touch [get_nets -of_objects $pin]
    for {set stage 0} {$stage < 6} {incr stage} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -location $location \
            -buffer_name selftest_delay -net_name selftest_delay
    }

# ---- Macro clock early -------------------------------------------------------

# The write clock pin of one register file macro leaves its tree and joins
# the core_clk port's net, so that it is clocked ahead of every tree buffer.
} elseif {$fault eq "macro_clock_early"} {
    set macro [lindex [get_cells -filter "ref_name==$macro_master"] 0]
    set iterm [sta::sta_to_db_pin [get_pins -of_objects $macro -filter "name==wclk"]]
    set port_net [[$block findBTerm core_clk] getNet]
    $port_net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $port_net

# ---- SLVT swap ---------------------------------------------------------------

# Every third RVT or LVT cell takes its SLVT twin, which lifts the share to
# about a third of the cells.
} elseif {$fault eq "slvt_swap"} {
    set db [ord::get_db]
    set index 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem vt] || [string match TAPCELL* $name]} {
            continue
        }
        # Dont-touch cells, the matched lane cells among them, are skipped.
        if {[$inst isDoNotTouch]} {
            continue
        }
        if {[incr index] % 3 == 0} {
            set twin [$db findMaster ${stem}SL]
            if {$twin ne "NULL"} {
                $inst swapMaster $twin
            }
        }
    }
# ---- Chain skip --------------------------------------------------------------

# Position 12 of chain 5 takes its scan input from position 10, so that the
# chain is one stage shorter than its listing says.
} elseif {$fault eq "chain_skip"} {
    set listing [open $build_dir/cts/scan_chains.txt]
    set names {}
    while {[gets $listing line] >= 0} {
        if {[regexp {^5 (11|12) (\S+)$} $line -> position name]} {
            dict set names $position $name
        }
    }
    close $listing
    if {[dict size $names] != 2} {
        error "chain 5 positions 11 and 12 are not in the listing"
    }
    set skipped [$block findInst [dict get $names 11]]
    set next    [$block findInst [dict get $names 12]]
    set input   [[$skipped findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect $input
    set physical_cells [concat $tap_master [lmap vt $vt_list {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
    write_verilog -remove_cells [concat {*}$physical_cells] $copy_dir/$fault.v
    puts "bad copy: $fault written to $copy_dir/$fault.v from the $check_stage database"
    exit 0
} else {
    error "unknown fault '$fault'"
}

write_db $copy_file
set env_file [open $copy_dir/$fault.env w]
puts $env_file "FRP_CHECK_DB=$copy_file FRP_CHECK_STAGE=$check_stage FRP_CHECK_SPEF=$check_spef"
close $env_file
puts "bad copy: $fault written to $copy_file from the $check_stage database"

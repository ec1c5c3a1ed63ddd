# ------------------------------------------------------------------------------
# metal_eco.tcl  metal-only reconnection of a routed layout
# ------------------------------------------------------------------------------

source flow/config.tcl
set source_def  [setting FRP_METAL_SOURCE $build_dir/final/frp.def]
set change_file [setting FRP_METAL_CHANGES ""]
set metal_dir   [setting FRP_METAL_DIR $build_dir/metal]
if {$change_file eq ""} {
    error "FRP_METAL_CHANGES names no change list"
}
file mkdir $metal_dir

# The thread count comes from the command line. The source is a DEF, which
# the comparison at the end reads as text, and special wires made on a design
# read from .odb have been seen to crash the session.
read_lef $tech_lef
foreach vt $vt_list {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $macro_lef
read_def $source_def

set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer

# ---- Supply ports ------------------------------------------------------------

# The DEF lists the supply pins first, and a database read from it keeps
# that order, where the flow's own database holds them last, as the power
# grid made them. They are made again here, which puts them last, so that
# the views of the patched layout list their pins in the base's order and
# its LEF can equal the base's byte for byte. The written DEF is the same.
set supply_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    set pins {}
    foreach bpin [$bterm getBPins] {
        set boxes [lmap box [$bpin getBoxes] {
            list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }]
        lappend pins [list [$bpin getPlacementStatus] $boxes]
    }
    lappend supply_ports [list [$bterm getName] [$bterm getNet] [$bterm getIoType] [$bterm getSigType] \
                              [$bterm isSpecial] $pins]
    odb::dbBTerm_destroy $bterm
}
foreach port $supply_ports {
    lassign $port name net io_type sig_type special pins
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType $io_type
    $bterm setSigType $sig_type
    if {$special} {
        $bterm setSpecial
    }
    foreach pin $pins {
        lassign $pin status boxes
        set bpin [odb::dbBPin_create $bterm]
        $bpin setPlacementStatus $status
        foreach box $boxes {
            odb::dbBox_create $bpin {*}$box
        }
    }
}

# ---- Change list -------------------------------------------------------------

# Lines read "net NAME", "connect INSTANCE PIN NET" or "disconnect INSTANCE
# PIN", with names spelled as in the DEF, and are applied in order. They are
# split by pattern and never as Tcl lists, which would drop the escapes. A
# faulty line is reported and skipped, and the session stops before routing
# if any line or touched net is faulty.
#
# Only spare and tie cells may change what drives a net: the spares and their
# ties as the placement named them, and the identification tie pairs. Any
# cell's input may move.
set driver_cells [setting FRP_METAL_DRIVERS \
    {^(spare_([0-9]+|L[0-9])_[a-z]+_[0-9]+(_tie)?|u_config\.u_ident\.gen_bit\\\[[0-9]+\\\]\.u_(high|low))$}]

set faults  {}
set changes {}
set created {}
set touched [dict create]

proc supply_net {net} {
    return [expr {[$net isSpecial] || [$net getSigType] in {POWER GROUND}}]
}

proc signal_pin {where inst_name pin_name} {
    global block driver_cells faults
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        lappend faults "$where: no instance $inst_name"
        return NULL
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        lappend faults "$where: $inst_name has no pin $pin_name"
        return NULL
    }
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        lappend faults "$where: $inst_name/$pin_name is a supply pin"
        return NULL
    }
    set old_net [$iterm getNet]
    if {$old_net ne "NULL" && [supply_net $old_net]} {
        lappend faults "$where: $inst_name/$pin_name is on the supply net [$old_net getName]"
        return NULL
    }
    if {[$iterm isOutputSignal] && ![regexp $driver_cells $inst_name]} {
        lappend faults "$where: output $inst_name/$pin_name changes, and $inst_name is not a spare or tie cell"
        return NULL
    }
    return $iterm
}

set number  0
set list_in [open $change_file]
foreach line [split [read $list_in] \n] {
    incr number
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} {
        continue
    }
    set where "line $number"

    # New net
    if {[regexp {^net\s+(\S+)$} $line -> net_name]} {
        if {[$block findNet $net_name] ne "NULL"} {
            lappend faults "$where: net $net_name exists"
            continue
        }
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        lappend created $net_name
        dict set touched $net_name $net
        lappend changes [list create - - $net_name]

    # Pin left open
    } elseif {[regexp {^disconnect\s+(\S+)\s+(\S+)$} $line -> inst_name pin_name]} {
        set iterm [signal_pin $where $inst_name $pin_name]
        if {$iterm eq "NULL"} {
            continue
        }
        set old_net [$iterm getNet]
        if {$old_net eq "NULL"} {
            lappend faults "$where: $inst_name/$pin_name is open already"
            continue
        }
        dict set touched [$old_net getName] $old_net
        $iterm disconnect
        lappend changes [list disconnect $inst_name/$pin_name [$old_net getName] -]

    # Pin onto a net, from another net or from open
    } elseif {[regexp {^connect\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> inst_name pin_name net_name]} {
        set iterm [signal_pin $where $inst_name $pin_name]
        if {$iterm eq "NULL"} {
            continue
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            lappend faults "$where: no net $net_name"
            continue
        }
        if {[supply_net $net]} {
            lappend faults "$where: $net_name is a supply net"
            continue
        }
        set old_net [$iterm getNet]
        if {$old_net eq $net} {
            lappend faults "$where: $inst_name/$pin_name is on $net_name already"
            continue
        }
        set kind     connect
        set old_name -
        if {$old_net ne "NULL"} {
            set kind     move
            set old_name [$old_net getName]
            dict set touched $old_name $old_net
            $iterm disconnect
        }
        $iterm connect $net
        dict set touched $net_name $net
        lappend changes [list $kind $inst_name/$pin_name $old_name $net_name]

    } else {
        lappend faults "$where: expected net NAME, connect INSTANCE PIN NET or disconnect INSTANCE PIN"
    }
}
close $list_in
if {[llength $changes] == 0 && [llength $faults] == 0} {
    lappend faults "the list holds no change"
}

# ---- Drivers and loads -------------------------------------------------------

# Counted once every line is applied, so that a net may lose its driver on
# one line and take another on a later one
dict for {name net} $touched {
    set drivers 0
    set loads   0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers > 1} {
        lappend faults "net $name has $drivers drivers"
    }
    if {$name in $created} {
        if {$drivers == 0} {
            lappend faults "created net $name has no driver"
        }
        if {$loads == 0} {
            lappend faults "created net $name has no load"
        }
    } elseif {$drivers == 0 && $loads > 0} {
        lappend faults "net $name has loads but no driver"
    }
}

# ---- Faulty list -------------------------------------------------------------

proc change_count {kind} {
    return [llength [lsearch -all -index 0 $::changes $kind]]
}

proc write_report {summary failures} {
    global metal_dir source_def change_file changes
    set report [open $metal_dir/metal_eco.rpt w]
    puts $report "metal-only ECO of $source_def with $change_file"
    puts $report ""
    puts $report [format "%-10s %-56s %-24s %s" change pin "old net" "new net"]
    foreach change $changes {
        puts $report [format "%-10s %-56s %-24s %s" {*}$change]
    }
    puts $report ""
    puts $report [format "%-44s %s" "nets created" "[llength $::created]: $::created"]
    puts $report [format "%-44s %s" "pins moved" [change_count move]]
    puts $report [format "%-44s %s" "pins connected from open" [change_count connect]]
    puts $report [format "%-44s %s" "pins disconnected" [change_count disconnect]]
    foreach {item value} $summary {
        puts $report [format "%-44s %s" $item $value]
    }
    puts $report ""
    foreach failure $failures {
        puts $report "FAIL $failure"
    }
    puts $report [expr {[llength $failures] ? "metal ECO: FAIL" : "metal ECO: PASS"}]
    close $report

    set report [open $metal_dir/metal_eco.rpt]
    puts [read $report]
    close $report
}

file delete -force $metal_dir/metal_eco.rpt
if {[llength $faults] > 0} {
    write_report {routing "not run, the change list is faulty"} $faults
    error "metal ECO failed on its change list, see $metal_dir/metal_eco.rpt"
}

# Old wires of the touched nets
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# ---- Held wiring -------------------------------------------------------------

# The router moves loaded wires to make way, so every other routed net is made
# special for the route, with its shapes copied as special wires, which stay
# where they are. Its own wire is detached meanwhile and attached again after.
set held       [dict create]
set paths      [odb::dbWirePathItr]
set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder    [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $touched [$net getName]]} {
        continue
    }
    set special_wire [odb::dbSWire_create $net ROUTED]

    # Segments and vias
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                odb::dbSBox_create $special_wire $via \
                    [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $special_wire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
    }

    # The path iterator skips the router's patches, and OpenROAD's Tcl cannot
    # read a patch from the decoder. Their offsets are therefore taken from
    # the raw wire data (opcode 14 and three operands) and their points and
    # layers from the decoder (operation 8), in the same order.
    set offsets {}
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        if {([$wire getOpcode $index] & 31) == 14} {
            lappend offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
            incr index 3
        }
    }
    if {[llength $offsets]} {
        set patch 0
        $decoder begin $wire
        while {[set operation [$decoder next]] != 12} {
            if {$operation == 8} {
                lassign [$decoder getPoint] x y
                lassign [lindex $offsets $patch] x1 y1 x2 y2
                odb::dbSBox_create $special_wire [$decoder getLayer] \
                    [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
                incr patch
            }
        }
        if {$patch != [llength $offsets]} {
            error "net [$net getName]: $patch patches decoded, [llength $offsets] in the wire data"
        }
    }

    $wire detach
    $net setSpecial
    dict set held [$net getName] [list $net $wire]
}

# ---- Routing -----------------------------------------------------------------

# The layers come from set_routing_layers above, since OpenROAD no longer
# takes them as options of detailed_route.
file delete -force $metal_dir/route_drc.rpt $metal_dir/drc.rpt
global_route -congestion_report_file $metal_dir/congestion.rpt
detailed_route -output_drc $metal_dir/route_drc.rpt -verbose 1

# Held nets back to their own wires
dict for {name entry} $held {
    lassign $entry net wire
    $net destroySWires
    $net clearSpecial
    $wire attach $net
}

# ---- Checks ------------------------------------------------------------------

proc violation_count {path} {
    if {![file exists $path]} {
        error "no violation report $path"
    }
    set report [open $path]
    set count [regexp -all -line {^violation type:} [read $report]]
    close $report
    return $count
}

set route_violations [violation_count $metal_dir/route_drc.rpt]
set unrouted {}
dict for {name net} $touched {
    if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}

# The kit's technology LEF holds no antenna rules, so this check finds nothing
# until a rule is added.
set antenna_violations [check_antennas -report_file $metal_dir/antenna.rpt]

drt::check_drc -output_file $metal_dir/drc.rpt
set drc_violations [violation_count $metal_dir/drc.rpt]

# ---- Save --------------------------------------------------------------------

set output_def $metal_dir/frp_metal.def
write_def $output_def
write_db  $metal_dir/frp_metal.odb

# ---- Extraction --------------------------------------------------------------

# Only once the database and the DEF are written, since extraction drops the
# router's patches. The LEF gives no layer resistance, and the extractor
# takes the platform's only where timing corners are defined, so the
# corners and libraries are read as in the flow's own sessions, whose
# extraction this one then equals on every untouched net.
set spef_file [setting FRP_METAL_SPEF ""]
if {$spef_file ne ""} {
    file delete -force $spef_file
    define_corners {*}[dict keys $corner_list]
    dict for {corner tag} $corner_list {
        foreach vt $vt_list {
            dict for {group release} $cell_libraries {
                read_liberty -corner $corner \
                    [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$release.lib*]
            }
        }
        read_liberty -corner $corner $macro_lib
    }
    source $platform_dir/setRC.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_file
}

# ---- Comparison with the source ----------------------------------------------

# Both files come from the same DEF writer, so a net whose record reads the
# same in both has the same pins and wires. GROUPS is compared by members,
# since the writer does not keep their order.
proc def_sections {path} {
    set file_in [open $path]
    set lines [split [read $file_in] \n]
    close $file_in
    set sections [dict create]
    set section header
    set key ""
    foreach line $lines {
        if {$section ne "header" && $line eq "END $section"} {
            set section header
            continue
        }
        if {$section eq "header" && [regexp {^([A-Z]+) \d+ ;$} $line -> name]} {
            set section $name
            set key ""
            continue
        }
        if {$section eq "header"} {
            dict lappend sections header $line
        } else {
            if {[regexp {^    - (\S+)} $line -> key]} {
                dict lappend sections $section $key
            }
            dict append sections "$section $key" "$line\n"
        }
    }
    return $sections
}

proc record_parts {text} {
    if {[regexp -indices {\+ (ROUTED|FIXED|COVER|NOSHIELD) } $text where]} {
        set start [lindex $where 0]
        return [list [string range $text 0 [expr {$start - 1}]] [string range $text $start end]]
    }
    return [list $text ""]
}

set before [def_sections $source_def]
set after  [def_sections $output_def]

set section_faults {}
if {[dict get $before header] ne [dict get $after header]} {
    lappend section_faults "the lines outside the sections differ"
}
set section_names [lsort -unique [lmap name [concat [dict keys $before] [dict keys $after]] {
    expr {[string first " " $name] < 0 && $name ne "header" ? $name : [continue]}
}]]
foreach section $section_names {
    if {$section eq "NETS"} {
        continue
    }
    set keys_before [expr {[dict exists $before $section] ? [dict get $before $section] : {}}]
    set keys_after  [expr {[dict exists $after $section] ? [dict get $after $section] : {}}]
    if {$section eq "GROUPS"} {
        set keys_before [lsort $keys_before]
        set keys_after  [lsort $keys_after]
    }
    if {$keys_before ne $keys_after} {
        lappend section_faults "$section lists other records"
        continue
    }
    foreach key $keys_before {
        set text_before [dict get $before "$section $key"]
        set text_after  [dict get $after "$section $key"]
        if {$section eq "GROUPS"} {
            set text_before [lsort [regexp -all -inline {\S+} $text_before]]
            set text_after  [lsort [regexp -all -inline {\S+} $text_after]]
        }
        if {$text_before ne $text_after} {
            lappend section_faults "$section record $key differs"
        }
    }
}

set nets_before [dict get $before NETS]
set nets_after  [dict get $after NETS]
set wiring_changed {}
set pins_changed   {}
set nets_new       {}
foreach name [lsort -unique [concat $nets_before $nets_after]] {
    set in_before [dict exists $before "NETS $name"]
    set in_after  [dict exists $after "NETS $name"]
    if {!$in_before && $in_after && $name in $created} {
        lappend nets_new $name
        continue
    }
    if {!$in_before || !$in_after} {
        lappend section_faults "net $name is in one file only"
        continue
    }
    lassign [record_parts [dict get $before "NETS $name"]] pins_before wiring_before
    lassign [record_parts [dict get $after "NETS $name"]] pins_after wiring_after
    if {$wiring_before ne $wiring_after} {
        lappend wiring_changed $name
    }
    if {$pins_before ne $pins_after} {
        lappend pins_changed $name
    }
}

# ---- Report ------------------------------------------------------------------

set touched_names [lsort [dict keys $touched]]
set failures {}
if {$route_violations > 0} {
    lappend failures "the router left $route_violations violations"
}
foreach name $unrouted {
    lappend failures "touched net $name has pins but no wire"
}
if {$drc_violations > 0} {
    lappend failures "the design rule check of the patched layout found $drc_violations violations"
}
if {![string is integer -strict $antenna_violations] || $antenna_violations > 0} {
    lappend failures "antenna check: $antenna_violations"
}
foreach name $wiring_changed {
    if {$name ni $touched_names} {
        lappend failures "net $name was routed again but is not in the change list"
    }
}
foreach name $touched_names {
    if {$name ni $wiring_changed && $name ni $created} {
        lappend failures "touched net $name kept its old wiring"
    }
}
foreach name $pins_changed {
    if {$name ni $touched_names} {
        lappend failures "net $name changed pins but is not in the change list"
    }
}
foreach name $created {
    if {$name ni $nets_new} {
        lappend failures "created net $name is not in the written DEF"
    }
}
lappend failures {*}$section_faults

write_report [list \
    "nets touched"                              "[llength $touched_names]: $touched_names" \
    "nets held as special wires"                [dict size $held] \
    "router violations"                         $route_violations \
    "design rule check of the patched layout"   $drc_violations \
    "antenna violations"                        $antenna_violations \
    "nets whose wiring differs from the source" "[llength $wiring_changed]: $wiring_changed" \
    "nets whose pins differ from the source"    "[llength $pins_changed]: $pins_changed" \
    "nets new in the layout"                    "[llength $nets_new]: $nets_new" \
    "other sections of the DEF" \
        [expr {[llength $section_faults] ? "[llength $section_faults] differences" : "identical"}] \
    "parasitics" [expr {$spef_file eq "" ? "not extracted" : $spef_file}]] $failures
if {[llength $failures] > 0} {
    error "metal ECO failed, see $metal_dir/metal_eco.rpt"
}

# ------------------------------------------------------------------------------
# check_views.tcl  hand-off views against the final layout
# ------------------------------------------------------------------------------

source flow/config.tcl

set views_dir   [setting FRP_VIEWS_DIR $build_dir/views]
set lef_file    [setting FRP_VIEWS_LEF $views_dir/frp.lef]
set report_file [setting FRP_VIEWS_REPORT $views_dir/check_views.rpt]
set results  {}
set failures 0

proc result {item figure expected pass} {
    global results failures
    lappend results [list $item $figure $expected [expr {$pass ? "pass" : "FAIL"}]]
    if {!$pass} {
        incr failures
    }
}

proc finish {} {
    global results failures report_file
    set out [open $report_file w]
    foreach channel [list stdout $out] {
        puts $channel [format "%-44s %-24s %-24s %s" item figure expected result]
        foreach row $results {
            puts $channel [format "%-44s %-24s %-24s %s" {*}$row]
        }
        puts $channel "check_views: [llength $results] items checked, $failures failed"
    }
    close $out
    exit [expr {$failures > 0 ? 1 : 0}]
}

set libraries [lsort [glob -nocomplain $views_dir/frp_*_*.lib]]
foreach file [concat [list $lef_file $views_dir/frp.v $build_dir/final/frp.odb] $libraries] {
    if {![file readable $file]} {
        result "view [file tail $file]" missing readable 0
        finish
    }
}
result "Liberty views" [llength $libraries] 6 [expr {[llength $libraries] == 6}]

# ---- Ports of the layout -----------------------------------------------------

read_db $build_dir/final/frp.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ports [dict create]
set places [dict create]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [string map {\\ {}} [$bterm getName]]
    dict set ports $name [string tolower [$bterm getIoType]]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    dict set places $name [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set die [$block getDieArea]

proc compare_ports {view found} {
    global ports
    set missing 0
    set wrong   0
    set names   {}
    dict for {name direction} $ports {
        if {![dict exists $found $name]} {
            incr missing
            lappend names $name
        } elseif {[dict get $found $name] ne $direction} {
            incr wrong
            lappend names "$name [dict get $found $name]"
        }
    }
    set extra [llength [lmap name [dict keys $found] {expr {[dict exists $ports $name] ? [continue] : $name}}]]
    result "$view ports" "[dict size $found] found" "[dict size $ports] equal" \
        [expr {$missing == 0 && $wrong == 0 && $extra == 0}]
    if {$missing + $wrong + $extra > 0} {
        result "$view ports missing, wrong, extra" "$missing, $wrong, $extra" "0, 0, 0" 0
        result "$view first differences" [join [lrange $names 0 2] ", "] none 0
    }
}

# ---- LEF ---------------------------------------------------------------------

set lef_ports  [dict create]
set lef_places [dict create]
set lef_size   {}
set pin ""
set in [open $lef_file]
while {[gets $in line] >= 0} {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
        set lef_size [list $width $height]
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set pin [string map {\\ {}} $pin]
    } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\S+)} $line -> direction]} {
        dict set lef_ports $pin [string tolower $direction]
    } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
        if {![dict exists $lef_places $pin]} {
            dict set lef_places $pin [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
        }
    } elseif {$pin ne "" && [regexp "^\\s*END\\s+\\S+" $line]} {
        if {[regexp {^\s*END\s+(\S+)} $line -> closed] && [string map {\\ {}} $closed] eq $pin} {
            set pin ""
        }
    }
}
close $in
foreach supply {VDD VSS} {
    result "LEF supply pin $supply" [expr {[dict exists $lef_ports $supply] ? "present" : "missing"}] present \
        [dict exists $lef_ports $supply]
    dict unset lef_ports $supply
    dict unset lef_places $supply
}
compare_ports LEF $lef_ports

set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set size_pass [expr {[llength $lef_size] == 2 && abs([lindex $lef_size 0] - $die_width) < 0.001
                     && abs([lindex $lef_size 1] - $die_height) < 0.001}]
result "LEF size" [join $lef_size " x "] [format "%.3f x %.3f" $die_width $die_height] $size_pass

set moved 0
dict for {name place} $places {
    if {![dict exists $lef_places $name]} {
        incr moved
        continue
    }
    lassign $place x y
    lassign [dict get $lef_places $name] lef_x lef_y
    if {abs($x - $lef_x) > 0.001 || abs($y - $lef_y) > 0.001} {
        incr moved
    }
}
result "LEF pins off their DEF place" $moved 0 [expr {$moved == 0}]

# ---- Netlist -----------------------------------------------------------------

set netlist_ports [dict create]
set in [open $views_dir/frp.v]
while {[gets $in line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction high low name]} {
        if {$high eq ""} {
            dict set netlist_ports $name $direction
        } else {
            for {set bit $low} {$bit <= $high} {incr bit} {
                dict set netlist_ports "$name\[$bit\]" $direction
            }
        }
    } elseif {[regexp {^\s*endmodule} $line]} {
        break
    }
}
close $in
compare_ports Netlist $netlist_ports

# ---- Liberty -----------------------------------------------------------------

# Every lane input carries setup and hold against its lane clock, every core
# port an arc against core_clk, and in shift every scan port one against
# scan_clk.
proc expected_arcs {mode name direction} {
    if {$mode eq "func"} {
        if {[regexp {^rx_(data|valid)(\d)} $name -> kind lane]} {
            return [list "rx_clk$lane setup_rising" "rx_clk$lane hold_rising"]
        }
        if {[regexp {^(timestamp|trace_ready)} $name]} {
            return {"core_clk setup_rising" "core_clk hold_rising"}
        }
        if {[regexp {^(trace_data|trace_valid|trigger)} $name]} {
            return {"core_clk rising_edge"}
        }
    } else {
        if {[regexp {^scan_in} $name]} {
            return {"scan_clk setup_rising" "scan_clk hold_rising"}
        }
        if {[regexp {^(scan_out|trace_data|trace_valid|trigger)} $name]} {
            return {"scan_clk rising_edge"}
        }
    }
    return {}
}

foreach library $libraries {
    regexp {frp_([a-z]+)_([a-z]+)\.lib$} [file tail $library] -> mode corner
    set lib_ports [dict create]
    set arcs [dict create]
    set pin ""
    set related ""
    set in [open $library]
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            dict set arcs $pin {}
        } elseif {[regexp {^\s*bus\(} $line]} {
            set pin ""
        } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
            dict set lib_ports $pin $direction
        } elseif {$pin ne "" && [regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        } elseif {$pin ne "" && [regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
            dict lappend arcs $pin "$related $type"
        }
    }
    close $in
    compare_ports "Liberty $mode $corner" $lib_ports
    set absent 0
    set checked 0
    dict for {name direction} $ports {
        foreach arc [expected_arcs $mode $name $direction] {
            incr checked
            if {![dict exists $arcs $name] || $arc ni [dict get $arcs $name]} {
                incr absent
            }
        }
    }
    result "Liberty $mode $corner interface arcs" "[expr {$checked - $absent}] of $checked" "all present" \
        [expr {$checked > 0 && $absent == 0}]
}

finish

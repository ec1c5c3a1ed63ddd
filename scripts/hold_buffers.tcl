# ------------------------------------------------------------------------------
# hold_buffers.tcl  hold buffers by the paths that they serve
# ------------------------------------------------------------------------------

source scripts/check_session.tcl

set report_file [setting FRP_HOLD_REPORT $report_dir/hold_buffers.rpt]
set block       [ord::get_db_block]
set failures    {}

# Lane crossings are told from the functional clocks, which shift replaces
# with scan_clk.
if {$check_mode ne "func"} {
    error "hold buffers are classified on the functional clocks, not in mode $check_mode"
}
if {!$tree_built} {
    lappend failures "the $check_stage database is from before hold repair"
}

# ---- Hold buffers ------------------------------------------------------------

# Hold repair names its buffers hold<N>, and uses the kit's HB cells where
# they are free and BUFx2 or BUFx4 after routing, where they are dont-use.
# An HB cell is a hold buffer whatever its name, because hold repair also
# resizes a few port buffers (input<N>) to HB cells.
set buffers {}
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^hold[0-9]+$} $name] || [string match HB*xp67_ASAP7_75t_* $master]} {
        lappend buffers $name
    }
}
set buffer_set [dict create]
foreach name $buffers {
    dict set buffer_set $name 1
}
if {[llength $buffers] == 0} {
    lappend failures "no hold buffer found (hold<N> or HB*xp67)"
}

# A metal-only change may wire spare BUFx2 cells in as hold or long-net
# buffers. They are counted apart, because the base already holds them.
set spare_buffers {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_L?[0-9]+_buf_[0-9]+$} [$inst getName]]} {
        continue
    }
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getITermCount] > 1} {
        lappend spare_buffers [$inst getName]
    }
}

# ---- Registers by clock ------------------------------------------------------

set register_clocks [dict create]
foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells] {
        dict lappend register_clocks [get_full_name $cell] [get_name $clock]
    }
}

set reset_ports {core_rst_n rx_rst_n}

# Kind of a start or end pin: scan, macro, reset, port or register, with the
# register's clocks. Pins that fit none come back as unknown.
proc pin_kind {pin side} {
    global register_clocks reset_ports macro_master
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        if {$name in $reset_ports} {
            return [list reset {}]
        }
        if {$side eq "end" && [string match scan_out* $name]} {
            return [list scan {}]
        }
        return [list port {}]
    }
    set cell [get_full_name [$pin instance]]
    set ref  [get_property [$pin instance] ref_name]
    if {$ref eq $macro_master} {
        return [list macro {}]
    }
    if {$side eq "end" && [get_property $pin lib_pin_name] eq "SI" && [string match SDF* $ref]} {
        return [list scan {}]
    }
    if {[string match *reset_sync* $cell]} {
        return [list reset {}]
    }
    # A clock gate's enable is checked like a register input, on the gate's clock
    if {$side eq "end" && [string match ICG* $ref] && [get_property $pin lib_pin_name] eq "ENA"} {
        set gate_clock [get_pins -of_objects [$pin instance] -filter "lib_pin_name==CLK"]
        return [list register [lsort -unique [lmap clock [get_property $gate_clock clocks] {get_name $clock}]]]
    }
    if {[dict exists $register_clocks $cell]} {
        return [list register [dict get $register_clocks $cell]]
    }
    return [list unknown {}]
}

# ---- Classes -----------------------------------------------------------------

set classes {
    shift    "shift only"
    macro    "functional, macro pins"
    lane     "functional, lane crossings"
    reset    "functional, reset synchronizers"
    port     "functional, ports"
    register "functional, register to register"
    other    "functional, other"
    unknown  "unknown"
}

# Class of one start and one functional end, the first in the list above
# that the pair meets
proc pair_class {start end} {
    set kinds  [list [lindex $start 0] [lindex $end 0]]
    set clocks [lsort -unique [concat [lindex $start 1] [lindex $end 1]]]
    if {"macro" in $kinds} {
        return macro
    }
    foreach {from to} [list $start $end $end $start] {
        if {[llength [lsearch -all -inline [lindex $from 1] rx_clk*]] > 0 && "core_clk" in [lindex $to 1]} {
            return lane
        }
    }
    if {"reset" in $kinds} {
        return reset
    }
    if {"port" in $kinds} {
        return port
    }
    if {[llength $clocks] == 1} {
        return register
    }
    return other
}

# A buffer is shift only when every end in its fanout is an SI pin or a
# scan_out port. Otherwise every start in its fanin is paired with every
# other end. Where the pairs fall into more than one class, the worst hold
# path through the buffer decides, and without such a path (a hold false
# path) the first class in the list above is taken.
set settled_by_path 0

proc classify {name} {
    global check_corner settled_by_path
    set cell    [get_cells $name]
    set inputs  [get_pins -of_objects $cell -filter "direction==input"]
    set outputs [get_pins -of_objects $cell -filter "direction==output"]
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
        return [list unknown "not a buffer"]
    }
    set ends   [get_fanout -from $outputs -endpoints_only]
    set starts [get_fanin -to $inputs -startpoints_only]
    if {[llength $ends] == 0} {
        return [list unknown "drives no timing end"]
    }
    if {[llength $starts] == 0} {
        return [list unknown "driven from no timing start"]
    }

    set kinds [dict create]
    foreach pin $starts {
        dict set kinds [get_full_name $pin] [pin_kind $pin start]
    }
    set functional_ends {}
    foreach pin $ends {
        set kind [pin_kind $pin end]
        if {[lindex $kind 0] ne "scan"} {
            lappend functional_ends $pin
            dict set kinds [get_full_name $pin] $kind
        }
    }
    if {[llength $functional_ends] == 0} {
        return [list shift ""]
    }
    set start_names [lmap pin $starts {get_full_name $pin}]
    dict for {pin kind} $kinds {
        if {[lindex $kind 0] eq "unknown"} {
            set side [expr {$pin in $start_names ? "start" : "end"}]
            return [list unknown "$side $pin of no known kind"]
        }
    }

    set start_kinds [lsort -unique [lmap pin $starts {dict get $kinds [get_full_name $pin]}]]
    set end_kinds   [lsort -unique [lmap pin $functional_ends {dict get $kinds [get_full_name $pin]}]]
    set candidates  {}
    foreach start $start_kinds {
        foreach end $end_kinds {
            lappend candidates [pair_class $start $end]
        }
    }
    set candidates [lsort -unique $candidates]
    if {[llength $candidates] == 1} {
        return [list [lindex $candidates 0] ""]
    }

    set path [lindex [find_timing_paths -through $outputs -to $functional_ends -path_delay min \
                          -scenes $check_corner] 0]
    if {$path ne ""} {
        set start [pin_kind [get_property $path startpoint] start]
        set end   [pin_kind [get_property $path endpoint] end]
        if {[lindex $start 0] ni {unknown scan} && [lindex $end 0] ni {unknown scan}} {
            incr settled_by_path
            return [list [pair_class $start $end] ""]
        }
    }
    foreach class {macro lane reset port register other} {
        if {$class in $candidates} {
            return [list $class ""]
        }
    }
}

# ---- Count -------------------------------------------------------------------

# A chain starts at a hold buffer whose driver is no hold buffer, and is
# counted once, in the class of its head.
proc driver_name {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                return [[$other getInst] getName]
            }
        }
    }
    return ""
}

set table    [dict create]
set unknowns {}
set others   [dict create]
foreach {class label} $classes {
    dict set table $class [dict create chains 0 buffers 0 HB1xp67 0 HB2xp67 0 other 0]
}
foreach name $buffers {
    set inst   [$block findInst $name]
    set master [[$inst getMaster] getName]
    lassign [classify $name] class reason
    if {$class eq "unknown"} {
        lappend unknowns "$name ($reason)"
    }

    set size other
    regexp {^(HB[12]xp67)_} $master -> size
    if {$size eq "other"} {
        dict incr others $master
    }
    set keys [list buffers $size]
    if {![dict exists $buffer_set [driver_name $inst]]} {
        lappend keys chains
    }
    foreach key $keys {
        dict set table $class $key [expr {[dict get $table $class $key] + 1}]
    }
}
set spare_rows {}
foreach name $spare_buffers {
    lassign [classify $name] class reason
    if {$class eq "unknown"} {
        lappend unknowns "$name ($reason)"
    }
    lappend spare_rows [list $name [dict get $classes $class]]
}
if {[llength $unknowns] > 0} {
    lappend failures "[llength $unknowns] buffers of no class, such as [lindex $unknowns 0]"
}

# ---- Report ------------------------------------------------------------------

set out [open $report_file w]
puts $out "# Hold buffers by class, mode $check_mode"
puts $out "# database $check_database ($check_stage)"
puts $out [format "%-34s %8s %8s %8s %8s %8s" class chains buffers HB1xp67 HB2xp67 others]
set total [dict create chains 0 buffers 0 HB1xp67 0 HB2xp67 0 other 0]
foreach {class label} $classes {
    set row [dict get $table $class]
    puts $out [format "%-34s %8d %8d %8d %8d %8d" $label {*}[dict values $row]]
    dict for {key value} $row {
        dict incr total $key $value
    }
}
puts $out [format "%-34s %8d %8d %8d %8d %8d" total {*}[dict values $total]]
puts $out "# buffers whose class the worst hold path at $check_corner settled: $settled_by_path"
dict for {master count} $others {
    puts $out [format "# others: %-26s %6d" $master $count]
}
puts $out "# spare buffers in use, not counted above: [llength $spare_rows]"
foreach row $spare_rows {
    puts $out [format "# spare: %-24s %s" {*}$row]
}
foreach name [lrange $unknowns 0 19] {
    puts $out "# no class: $name"
}
foreach failure $failures {
    puts $out "# failed: $failure"
}
set verdict [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
puts $out "hold_buffers $check_stage: [dict get $total buffers] buffers, [dict get $total chains] chains,\
           [llength $spare_rows] spare buffers, [llength $unknowns] of no class: $verdict"
close $out

puts [read [set in [open $report_file]]]
close $in
exit [expr {$verdict eq "PASS" ? 0 : 1}]

# ------------------------------------------------------------------------------
# b1_picture.tcl  metal-only change with its used spares and nets marked
# ------------------------------------------------------------------------------

source flow/config.tcl

set def_file     [setting FRP_PICTURE_DEF $build_dir/final/frp.def]
set picture_file [setting FRP_PICTURE_FILE runs/frp_b1_cells.png]

# The GUI session stays open on a script error and exits with 0 whatever the
# code. Faults therefore print and exit, and the old picture is removed first,
# so that a failed run leaves none.
proc stop {message} {
    puts "b1_picture: FAIL, $message"
    exit 1
}

file delete -force $picture_file
if {![file exists $def_file]} {
    stop "no $def_file"
}

read_lef $tech_lef
foreach vt $vt_list {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $macro_lef
read_def $def_file

# ---- Used spares and their nets ----------------------------------------------

# A spare is used when one of its pins is on a net other than the one that
# its own tie cell drives.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set used  {}
set nets  [dict create]
set spares 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_L?[0-9]+_(flop|inv|buf|nand|nor|andor|xor)_[0-9]+$} $name]} {
        continue
    }
    incr spares
    set tie [$block findInst ${name}_tie]
    if {$tie eq "NULL"} {
        stop "spare $name has no tie cell"
    }
    set tie_net [[$tie findITerm L] getNet]
    set joined {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne $tie_net && [$net getSigType] ni {POWER GROUND}} {
            lappend joined [$net getName]
        }
    }
    if {[llength $joined] > 0} {
        lappend used $inst
        foreach net_name $joined {
            dict set nets $net_name 1
        }
    }
}
if {$spares == 0 || [llength $used] == 0} {
    stop "$spares spare cells, [llength $used] of them used, in $def_file"
}

# ---- Area --------------------------------------------------------------------

# The picture spans the used spares with a margin of 6 um.
set margin [expr {6 * $dbu}]
set boxes  [lmap inst $used {$inst getBBox}]
set x0 [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin) / double($dbu)}]
set y0 [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin) / double($dbu)}]
set x1 [expr {([tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin) / double($dbu)}]
set y1 [expr {([tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin) / double($dbu)}]

# ---- Picture -----------------------------------------------------------------

# Used spares in the first colour, the nets on their pins in the second. The
# counts guard against a name that the pattern syntax reads otherwise.
proc pattern {name} {
    return [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name]
}

foreach inst $used {
    if {[select -type Inst -name [pattern [$inst getName]] -highlight 0] != 1} {
        stop "[$inst getName] was not marked"
    }
}
foreach net_name [dict keys $nets] {
    if {[select -type Net -name [pattern $net_name] -highlight 1] != 1} {
        stop "net $net_name was not marked"
    }
}

save_image -area [list $x0 $y0 $x1 $y1] -width 700 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $picture_file
if {![file exists $picture_file]} {
    stop "no picture written to $picture_file"
}
puts [format "picture with %d used spares and %d nets marked, %.1f x %.1f um at (%.1f, %.1f), written to %s" \
          [llength $used] [dict size $nets] [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0 $picture_file]
exit

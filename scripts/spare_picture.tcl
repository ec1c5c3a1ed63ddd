# ------------------------------------------------------------------------------
# spare_picture.tcl  routed layout with spare and identification cells marked
# ------------------------------------------------------------------------------

source flow/config.tcl

set def_file     [setting FRP_PICTURE_DEF $build_dir/final/frp.def]
set picture_file [setting FRP_PICTURE_FILE runs/frp_b0_routed.png]
set mark_gates   [setting FRP_PICTURE_GATES 0]

# The GUI session stays open on a script error and exits with 0 whatever the
# code. Faults therefore print and exit, and the old picture is removed first,
# so that a failed run leaves none.
proc stop {message} {
    puts "spare_picture: FAIL, $message"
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

# ---- Cells -------------------------------------------------------------------

set block [ord::get_db_block]
set spares 0
set ties 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_L?[0-9]+_(flop|inv|buf|nand|nor|andor|xor)_[0-9]+_tie$} $name]} {
        incr ties
    } elseif {[regexp {^spare_L?[0-9]+_(flop|inv|buf|nand|nor|andor|xor)_[0-9]+$} $name]} {
        incr spares
    }
}
if {$spares == 0 || $ties != $spares} {
    stop "$spares spare cells and $ties tie cells in $def_file"
}

# A name read from DEF keeps the escaped brackets of the bit index.
set ident 0
for {set bit 0} {$bit < 16} {incr bit} {
    foreach level {high low} {
        set plain   "u_config.u_ident.gen_bit\[$bit\].u_$level"
        set escaped "u_config.u_ident.gen_bit\\\[$bit\\\].u_$level"
        if {[$block findInst $plain] ne "NULL" || [$block findInst $escaped] ne "NULL"} {
            incr ident
        }
    }
}
if {$ident != 32} {
    stop "$ident of 32 identification tie cells in $def_file"
}

# Spares with their tie cells in the first colour, identification pairs in
# the second. The counts guard against a pattern that matches other cells.
set marked [select -type Inst -name spare_* -highlight 0]
if {$marked != $spares + $ties} {
    stop "spare_* marks $marked cells, not [expr {$spares + $ties}]"
}
set marked [select -type Inst -name u_config.u_ident.gen_bit*.u_* -highlight 1]
if {$marked != $ident} {
    stop "u_config.u_ident.gen_bit*.u_* marks $marked cells, not $ident"
}

# ---- Clock gates -------------------------------------------------------------

# With FRP_PICTURE_GATES, inferred gates (clockgate*) in the third colour and
# the RTL's gates (*u_cell) in the fourth. Every ICG cell must be one of them.
# The clock wires are then hidden, because they cover the gates.
set marked_line "$spares spare cells, $ties tie cells and $ident identification cells"
if {$mark_gates} {
    set inferred 0
    set rtl 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        if {[string match *u_cell [$inst getName]]} {
            incr rtl
        } else {
            incr inferred
        }
    }
    if {$inferred == 0 || $rtl == 0} {
        stop "$inferred inferred and $rtl RTL clock gates in $def_file"
    }
    set marked [select -type Inst -name clockgate* -highlight 2]
    if {$marked != $inferred} {
        stop "clockgate* marks $marked cells, not $inferred"
    }
    set marked [select -type Inst -name *u_cell -highlight 3]
    if {$marked != $rtl} {
        stop "*u_cell marks $marked cells, not $rtl"
    }
    set marked_line "$spares spare cells, $ties tie cells, $ident identification cells,\
        $inferred inferred and $rtl RTL clock gates"
}

# ---- Picture -----------------------------------------------------------------

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
set hidden {Nets/Power Nets/Ground Nets/Signal {Instances/Physical/Fill cell}}
if {$mark_gates} {
    lappend hidden Nets/Clock
}
set options {}
foreach item $hidden {
    lappend options -display_option [list $item false]
}
save_image -area $area -width 700 {*}$options $picture_file
if {![file exists $picture_file]} {
    stop "no picture written to $picture_file"
}
puts "picture with $marked_line marked written to $picture_file"
exit

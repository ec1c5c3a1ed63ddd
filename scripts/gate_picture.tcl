# ------------------------------------------------------------------------------
# gate_picture.tcl  routed layout with its clock gates marked
# ------------------------------------------------------------------------------

source flow/config.tcl

set def_file     [setting FRP_PICTURE_DEF $build_dir/final/frp.def]
set picture_file [setting FRP_PICTURE_FILE runs/frp_lp_routed.png]

read_lef $tech_lef
foreach vt $vt_list {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $macro_lef
read_def $def_file

# ---- Gates -------------------------------------------------------------------

# Inferred gates in the first colour, the RTL's own gates in the second
set inferred 0
set rtl 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match *u_cell [$inst getName]]} {
        incr rtl
    } else {
        incr inferred
    }
}
if {$inferred == 0} {
    error "no inferred clock gate in $def_file"
}
select -type Inst -name clockgate* -highlight 0
select -type Inst -name *u_cell -highlight 1

# ---- Picture -----------------------------------------------------------------

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -area $area -width 700 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {{Instances/Physical/Fill cell} false} \
    $picture_file
puts "picture with $inferred inferred and $rtl RTL clock gates marked written"
exit

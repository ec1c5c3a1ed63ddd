# ------------------------------------------------------------------------------
# setup.tcl  libraries, design and wire models
# ------------------------------------------------------------------------------

set_thread_count $thread_count

# ---- Corners -----------------------------------------------------------------

define_corners {*}[dict keys $corner_list]
dict for {corner tag} $corner_list {
    foreach vt $vt_list {
        dict for {group release} $cell_libraries {
            read_liberty -corner $corner \
                [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$release.lib*]
        }
    }
    # The macro has a typical view only, so both corners share it.
    read_liberty -corner $corner $macro_lib
}

# ---- Design ------------------------------------------------------------------

if {[info exists input_database]} {
    read_db $input_database
} else {
    read_lef $tech_lef
    foreach vt $vt_list {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $macro_lef
    read_verilog $netlist_file
    link_design $design
}

read_sdc $sdc_file
set_dont_use $dont_use_cells

# ---- Wire models -------------------------------------------------------------

source $platform_dir/setRC.tcl

# The clock tree is built on M5, far below the platform's mixed clock estimate.
set_wire_rc -clock -layer $clock_wire_layer

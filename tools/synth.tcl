# ==============================================================================
# synth.tcl
# Synthesis of the frp block at the slow corner
# ==============================================================================

lassign $argv filter_count out_dir sdc_file
set rtl_files [lrange $argv 3 end]

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

set_thread_count 8

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# LVT is read first, so it sets the units and is the Vt of every register.
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_128x64.lef

flow_source $platform_dir/setRC.tcl

# ------------------------------------------------------------------------------
# Cell choice
# ------------------------------------------------------------------------------

# Registers map to DFFHQNx1-style flops, which the scan swap replaces with
# SDFH cells. DFFHQx4, DFFLQx4 and the asynchronous flop have no scan twin.
# Sequential cells of the other Vts are barred to keep registers in LVT.
set_dont_use {
    DFFHQx4_ASAP7_75t_*
    DFFLQx4_ASAP7_75t_*
    DFFASRHQNx1_ASAP7_75t_*
    SDF*_ASAP7_75t_*
    DFF*_ASAP7_75t_R
    DFF*_ASAP7_75t_SL
    DHL*_ASAP7_75t_R
    DHL*_ASAP7_75t_SL
    DLL*_ASAP7_75t_R
    DLL*_ASAP7_75t_SL
}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# Every register of the RTL keeps its name, polarity and cell, so that the
# layout netlist can be compared with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------

read_rtl -top frp -parameter FILTER_COUNT=$filter_count {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, so the
# estimate takes no clock tree depth at the ports (latency 0). Nets into eight
# or more register and macro pins are buffered by the estimate.
set_layout_estimate -figures {latency 0 pin_trees 8}

# Clock gates of FRP_CLOCK_GATE_CELL for enable groups of at least
# FRP_CLOCK_GATE_MIN_BITS registers, in the low-power revision alone. The
# gate's test enable is tied low here, and the scan stage ties it to
# scan_en. The hints tell the equivalence check which enables became gates.
set gate_min_bits [expr {[info exists ::env(FRP_CLOCK_GATE_MIN_BITS)] ? $::env(FRP_CLOCK_GATE_MIN_BITS) : ""}]
if {$gate_min_bits ne ""} {
    set_clock_gating -cells $::env(FRP_CLOCK_GATE_CELL) -min_bits $gate_min_bits
}

file delete -force $out_dir/stages $out_dir/hints
synthesize -stages $out_dir/stages
if {$gate_min_bits ne ""} {
    write_hints $out_dir/hints
}

# ------------------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------------------

report_results                                > $out_dir/results.txt
report_cell_usage -flat                       > $out_dir/cell_usage.txt
report_estimate -path_count 4                 > $out_dir/estimate.txt
report_checks -group_path_count 20 -digits 1  > $out_dir/paths.txt
report_self_check                             > $out_dir/self_check.txt

write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/frp.v

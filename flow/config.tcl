# ------------------------------------------------------------------------------
# config.tcl  layout settings of the frp block by stage
# ------------------------------------------------------------------------------

# Settings that the environment may override
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ---- Paths -------------------------------------------------------------------

set design          frp
set platform_dir    $::env(FLOW_HOME)/platforms/asap7
set build_dir       [setting FRP_BUILD build/frp]
set netlist_file    [setting FRP_NETLIST $build_dir/synth/frp.v]
set sdc_file        [setting FRP_SDC constraints/frp_func.sdc]
set floorplan_dir   $build_dir/floorplan
set place_dir       $build_dir/place
set thread_count    8

# ---- Libraries ---------------------------------------------------------------

set tech_lef        $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_master    fakeregfile_128x64
set macro_lef       $platform_dir/lef/$macro_master.lef
set macro_lib       $platform_dir/lib/NLDM/$macro_master.lib
set vt_list         {L R SL}
# A hold round of the ECO names its one corner, as the sign-off command
# times each corner in a session of its own.
set corner_list     [setting FRP_CORNER_LIST {ss SS ff FF}]
set cell_libraries  {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

# ---- Floorplan ---------------------------------------------------------------

# Core frozen at RTL freeze, sized then for 56% utilization at a height of
# 1.5 widths. The floorplan check holds a later netlist to the window. A
# derivative in another outline sets all three from its settings file.
set core_width           [setting FRP_CORE_WIDTH 104.166]
set core_height          [setting FRP_CORE_HEIGHT 156.060]
set utilization_window   [setting FRP_UTILIZATION_WINDOW {0.55 0.57}]
set aspect_ratio         [setting FRP_ASPECT_RATIO 1.5]
set site_name            asap7sc7p5t
set core_margin          2.16

# Macro steps are common multiples of the site and the M5 track in x
# (0.054, 0.048) and of the row and the M4 track in y (0.27, 0.048), so that
# every macro lies on the placement grid with its pins on track.
set macro_pitch_x        0.432
set macro_pitch_y        2.16
set macro_back_gap       0.28
set halo_pin_edge        1.08
set halo_end_edge        1.08
set hold_channel_width   4.32
set min_row_width        14.0
set west_units           {gen_lane* u_align u_completion_queue}
set tap_master           TAPCELL_ASAP7_75t_R
set tap_distance         25

# ---- Pins --------------------------------------------------------------------

set pin_layer_horizontal M4
set pin_layer_vertical   M5
set lane_pin_pitch       0.576
set lane_group_pitch     25.92
# Pin shapes are one track wide across the wire, as the M4 and M5 width
# tables allow, and 0.084 um along it.
set pin_size_horizontal  {0.084 0.024}
set pin_size_vertical    {0.024 0.084}

# ---- Power grid --------------------------------------------------------------

set supply_pin_layer     M9

# ---- Clock trees -------------------------------------------------------------

# A speed grade may override these and the repair margins below through the
# environment, from its own settings file.
set cts_max_skew         [setting FRP_CTS_MAX_SKEW 15]
set cts_max_slew         [setting FRP_CTS_MAX_SLEW 60]
set cts_cluster_size     [setting FRP_CTS_CLUSTER_SIZE 40]
set cts_cluster_diameter [setting FRP_CTS_CLUSTER_DIAMETER ""]
set cts_sink_slew        [setting FRP_CTS_SINK_SLEW ""]

# ---- Timing repair -----------------------------------------------------------

set cts_setup_margin     [setting FRP_CTS_SETUP_MARGIN 10]
set cts_hold_margin      [setting FRP_CTS_HOLD_MARGIN 2]
set route_setup_margin   [setting FRP_ROUTE_SETUP_MARGIN 5]
set route_hold_margin    [setting FRP_ROUTE_HOLD_MARGIN 2]
set eco_setup_margin     [setting FRP_ECO_SETUP_MARGIN 0]
set eco_hold_margin      [setting FRP_ECO_HOLD_MARGIN 2]
set recovery_setup_margin [setting FRP_RECOVERY_SETUP_MARGIN 20]

# ---- Routing -----------------------------------------------------------------

set min_signal_layer     M2
set max_signal_layer     M7
set min_clock_layer      M4
set max_clock_layer      M7
set clock_wire_layer     M5

# ---- Scan --------------------------------------------------------------------

set lane_chain_count     4
set core_chain_count     16
set chain_balance        0.05
set sync_first_stage     *stage1_q*
# Registers that a held reset sets: synchronous resets as synthesis names
# them, and the second stage of each reset synchronizer. Lane chains have no
# register of the first kind, because the lane's reset folds into enables.
set reset_flop_patterns  {*$_SDFF* *reset_sync.stage2_q*}

# ---- Placement ---------------------------------------------------------------

set density_margin       [setting FRP_DENSITY_MARGIN 0.01]
set port_buffer          BUFx4_ASAP7_75t_L
set lane_region_density  0.55
set lane_region_margin   2.16
set lane_instance_regexp {^[^.]*lane[^.0-9]*%d[^.0-9]*\.}
set dont_use_cells       {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

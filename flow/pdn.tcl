# ------------------------------------------------------------------------------
# pdn.tcl  power grid from the rails to M9
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ---- Core grid ---------------------------------------------------------------

define_pdn_grid -name core -pins $supply_pin_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  4.32 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  8.64 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.80 -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 21.60 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 21.60 -offset 2.000

# Vias between M6 and M7 and between M8 and M9 get a wider cut pitch than
# the default arrays, which break the via spacing rules of the kit.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---- Macro grid --------------------------------------------------------------

# The macros' M4 supply stripes are joined by the core M5 straps above them.
define_pdn_grid -name macro -macro -cells $macro_master \
    -halo [list $halo_pin_edge $halo_end_edge $halo_pin_edge $halo_end_edge]
add_pdn_connect -grid macro -layers {M4 M5}

pdngen

# A supply that is not joined from the rails to the M9 pins stops the flow.
check_power_grid -net VDD
check_power_grid -net VSS

# ---- Resistance above M7 -----------------------------------------------------

# The platform leaves M8 and M9 without resistance, which stops drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ------------------------------------------------------------------------------
# pins.tcl  block pins by interface
# ------------------------------------------------------------------------------

proc bus_bits {pattern} {
    set bits {}
    foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        regexp {\[([0-9]+)\]$} $name -> index
        lappend bits [list $index $name]
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# ---- Frozen pins -------------------------------------------------------------

# A build that replaces an earlier layout in its outline, such as the 1.25 GHz
# grade, places every pin where that layout has it, from a table of its pin
# shapes (FRP_PIN_TABLE), instead of by interface below.
set pin_table [setting FRP_PIN_TABLE ""]
if {$pin_table ne ""} {
    set table [open $pin_table]
    set placed 0
    foreach line [split [read $table] \n] {
        if {[string match #* $line] || [string trim $line] eq ""} {
            continue
        }
        lassign $line name layer x0 y0 x1 y1
        place_pin -pin_name $name -layer $layer \
            -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        incr placed
    }
    close $table
    if {$placed != [llength [get_ports *]]} {
        error "the pin table $pin_table places $placed pins of [llength [get_ports *]] ports"
    }
    puts "pins: $placed placed from $pin_table"
    return
}

# ---- Lanes, west edge --------------------------------------------------------

# The four lane groups sit close together about the middle of the west edge,
# lane 0 at the south, so that the aligner's wires across the lanes stay
# short. A lane's clock sits at the mean position of its 32 data pins, with
# the valid pin below it and one empty place above it.
set track_pitch  0.048
set track_offset 0.012
for {set lane 0} {$lane < 4} {incr lane} {
    set data [bus_bits rx_data${lane}\[*\]]
    if {[llength $data] != 32} {
        error "lane $lane has [llength $data] data pins"
    }
    set order [concat [lrange $data 0 15] rx_valid$lane rx_clk$lane {{}} [lrange $data 16 31]]
    set centre [expr {$core_y0 + $core_height / 2 + ($lane - 1.5) * $lane_group_pitch}]
    set first  [expr {$centre - 17 * $lane_pin_pitch}]
    set first  [expr {$track_offset + round(($first - $track_offset) / $track_pitch) * $track_pitch}]
    set slot 0
    foreach pin $order {
        if {$pin ne ""} {
            place_pin -pin_name $pin -layer $pin_layer_horizontal \
                -location [list 0 [expr {$first + $slot * $lane_pin_pitch}]] \
                -pin_size $pin_size_horizontal -force_to_die_boundary
        }
        incr slot
    }
}

# ---- Core clock, south edge --------------------------------------------------

place_pin -pin_name core_clk -layer $pin_layer_vertical \
    -location [list [expr {$die_width / 2}] 0] -pin_size $pin_size_vertical -force_to_die_boundary

# ---- Other interfaces --------------------------------------------------------

set east_pins [concat trace_valid trace_ready [bus_bits trace_data\[*\]] [bus_bits trigger\[*\]]]
set_io_pin_constraint -pin_names $east_pins -region right:*
set_io_pin_constraint -pin_names [bus_bits timestamp\[*\]] -region top:*

set south_pins [concat core_rst_n rx_rst_n scan_clk scan_mode scan_en \
                    [bus_bits scan_in\[*\]] [bus_bits scan_out\[*\]]]
set_io_pin_constraint -pin_names $south_pins -region bottom:*

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

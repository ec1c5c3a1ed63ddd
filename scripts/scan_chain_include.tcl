#!/usr/bin/env tclsh
# ------------------------------------------------------------------------------
# scan_chain_include.tcl  testbench includes from the scan chain listing
# ------------------------------------------------------------------------------

if {[llength $argv] != 3} {
    puts stderr "usage: scan_chain_include.tcl CHAIN_LISTING NETLIST OUTPUT_DIR"
    exit 2
}
lassign $argv listing_file netlist_file output_dir

# ---- Listing -----------------------------------------------------------------

set listing [open $listing_file]
set chains  [dict create]
set members [dict create]
set line_number 0
while {[gets $listing line] >= 0} {
    incr line_number
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {[regexp {^chain\s+(\d+)\s+(\S+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+)\s*$} $line -> chain clock port_in port_out length]} {
        if {$port_in != $chain || $port_out != $chain} {
            error "$listing_file:$line_number: chain $chain is not on scan_in\[$chain\] and scan_out\[$chain\]"
        }
        dict set chains $chain [list $clock $length]
    } elseif {[regexp {^(\d+)\s+(\d+)\s+(\S+)\s*$} $line -> chain position instance]} {
        if {[expr {[dict exists $members $chain] ? [llength [dict get $members $chain]] : 0}] != $position} {
            error "$listing_file:$line_number: chain $chain position $position is out of order"
        }
        dict lappend members $chain $instance
    } else {
        error "$listing_file:$line_number: unparsed line '$line'"
    }
}
close $listing

set chain_count [dict size $chains]
if {$chain_count == 0} {
    error "$listing_file holds no chain"
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![dict exists $chains $chain]} {
        error "$listing_file: chain $chain is missing"
    }
    set length [lindex [dict get $chains $chain] 1]
    if {[expr {[dict exists $members $chain] ? [llength [dict get $members $chain]] : 0}] != $length} {
        error "$listing_file: chain $chain lists [expr {[dict exists $members $chain] ? [llength [dict get $members $chain]] : 0}] flops for a length of $length"
    }
}

# ---- Stages in the netlist ---------------------------------------------------

# Masters of all cells and the driver of every net, from the flat netlist
set masters [dict create]
set drivers [dict create]
set pins    [dict create]
set netlist [open $netlist_file]
set current ""
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)$} $line -> master name rest]
            && ![regexp {^(module|input|output|inout|wire|assign)$} $master]} {
        set current [string map {\\ {}} $name]
        dict set masters $current $master
        set line $rest
    }
    if {$current eq ""} {
        continue
    }
    foreach {- pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\(([^()]*)\)} $line] {
        set net [string trim [string map {\\ {}} $net]]
        dict set pins $current $pin $net
        if {$pin in {Y QN Q}} {
            dict set drivers $net [list $current $pin]
        }
    }
    if {[regexp {\);\s*$} $line]} {
        set current ""
    }
}
close $netlist
if {[dict size $masters] == 0} {
    error "$netlist_file holds no cell"
}

# A scan flop's functional data is its D pin. A spare DFFHQN flop that a
# metal-only change put on a chain has an AO22 scan multiplexer in front of
# D, possibly behind buffers, and its functional data is the multiplexer's
# A1 pin, which the flop takes when scan_en is low.
proc data_probe {name} {
    global masters drivers pins netlist_file
    if {![dict exists $masters $name]} {
        error "$netlist_file has no cell $name"
    }
    set master [dict get $masters $name]
    if {[string match SDF* $master]} {
        return [list $name D]
    }
    if {![string match DFFHQN* $master]} {
        error "chain stage $name is a $master, neither a scan flop nor a DFFHQN behind a scan multiplexer"
    }
    set net [dict get $pins $name D]
    while {[dict exists $drivers $net]} {
        lassign [dict get $drivers $net] driver pin
        set driver_master [dict get $masters $driver]
        if {[regexp {^(BUF|HB)} $driver_master]} {
            set net [dict get $pins $driver A]
            continue
        }
        if {[string match AO22* $driver_master] && $pin eq "Y"} {
            return [list $driver A1]
        }
        break
    }
    error "chain stage $name is a $master whose D no AO22 scan multiplexer drives"
}

set probes  [dict create]
set muxed   {}
dict for {chain names} $members {
    set position 0
    foreach name $names {
        set probe [data_probe $name]
        dict set probes $name $probe
        if {[lindex $probe 0] ne $name} {
            lappend muxed [list $chain $position $name {*}$probe]
        }
        incr position
    }
}

# ---- Chain lengths -----------------------------------------------------------

set lengths [lmap chain [lsort -integer [dict keys $chains]] {lindex [dict get $chains $chain] 1}]
set domains [lmap chain [lsort -integer [dict keys $chains]] {
    set clock [lindex [dict get $chains $chain] 0]
    expr {[regexp {^rx_clk(\d)$} $clock -> lane] ? $lane : ($clock eq "core_clk" ? 4 : -1)}
}]
if {-1 in $domains} {
    error "$listing_file: a chain has a clock other than core_clk and rx_clk0 to rx_clk3"
}

file mkdir $output_dir
set out [open $output_dir/scan_chains.svh w]
puts $out "// Generated by scripts/scan_chain_include.tcl from $listing_file"
puts $out "localparam int CHAIN_COUNT   = $chain_count;"
puts $out "localparam int CHAIN_LONGEST = [tcl::mathfunc::max {*}$lengths];"
puts $out "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
puts $out "// Clock domain of each chain: lane 0 to 3, or 4 for core_clk"
puts $out "localparam int CHAIN_DOMAIN \[CHAIN_COUNT\] = '{[join $domains {, }]};"
close $out

# ---- Flop probes -------------------------------------------------------------

# One line for each flop, which samples its functional data and CLK pins
# through a hierarchical reference into the netlist instance dut.
set out [open $output_dir/scan_probes.svh w]
puts $out "// Generated by scripts/scan_chain_include.tcl from $listing_file and $netlist_file"
foreach row $muxed {
    lassign $row chain position name multiplexer pin
    puts $out "// chain $chain stage $position: $name, functional data at $multiplexer $pin"
}
foreach {task array} {sample_data data_sample sample_clock clock_sample} {
    puts $out "task automatic ${task}();"
    dict for {chain names} $members {
        set position 0
        foreach name $names {
            if {$task eq "sample_data"} {
                lassign [dict get $probes $name] cell pin
            } else {
                lassign [list $name CLK] cell pin
            }
            puts $out "  ${array}\[$chain\]\[$position\] = dut.\\$cell .$pin;"
            incr position
        }
    }
    puts $out "endtask"
}
close $out

puts "scan_chain_include: $chain_count chains, [tcl::mathop::+ {*}$lengths] flops,\
      [llength $muxed] behind a scan multiplexer, written to $output_dir"

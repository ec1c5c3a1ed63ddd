# ------------------------------------------------------------------------------
# gate.tcl  placed design checks that stop the flow
# ------------------------------------------------------------------------------

source flow/config.tcl
set input_database $place_dir/frp_placed.odb
source flow/setup.tcl

set block    [ord::get_db_block]
set failures {}

# ---- Unconstrained endpoints -------------------------------------------------

# The first stages of the reset synchronizers take the asynchronous reset pins,
# which have no clock. They are bounded by set_max_delay instead, so the timer
# lists them as unconstrained. Every other endpoint must be timed.
set reset_first_stages [get_pins -quiet {*reset_sync.stage1_q*/D}]
set expected {}
foreach pin $reset_first_stages {
    lappend expected [get_full_name $pin]
}
if {[llength $expected] != 6} {
    lappend failures "expected 6 reset synchronizer first stages, found [llength $expected]"
}

check_setup -verbose -unconstrained_endpoints > $place_dir/gate_check_setup.rpt
set unconstrained {}
set listing 0
foreach line [split [read [open $place_dir/gate_check_setup.rpt]] "\n"] {
    if {[regexp {unconstrained endpoint} $line]} {
        set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)$} $line -> pin]} {
        lappend unconstrained $pin
    } else {
        set listing 0
    }
}
foreach endpoint $unconstrained {
    if {[lsearch -exact $expected $endpoint] < 0} {
        lappend failures "unconstrained endpoint $endpoint"
    }
}

foreach pin $reset_first_stages {
    set paths [find_timing_paths -to $pin -path_delay max -unique_paths_to_endpoint]
    if {[llength $paths] == 0} {
        lappend failures "no bounded path reaches [get_full_name $pin]"
    }
}

# ---- Macros ------------------------------------------------------------------

set core     [$block getCoreArea]
set grid     [[ord::get_db_tech] getManufacturingGrid]
set macros   {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 8} {
    lappend failures "expected 8 macros, found [llength $macros]"
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other ne $inst && [string compare [$other getName] $name] > 0} {
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
                [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                lappend failures "macros $name and [$other getName] overlap"
            }
        }
    }
}

# ---- Supplies ----------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 20} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
if {$open_supplies > 20} {
    lappend failures "[expr {$open_supplies - 20}] more supply pins are unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply net $net: $message"
    }
}

# ---- Placement ---------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}

# ---- Verdict -----------------------------------------------------------------

set report [open $place_dir/gate.rpt w]
foreach failure $failures {
    puts $report "FAIL $failure"
}
puts $report "[llength $failures] failures, [llength $unconstrained] unconstrained endpoints of which [llength $expected] are reset synchronizer first stages"
close $report
puts [read [open $place_dir/gate.rpt]]
if {[llength $failures] > 0} {
    error "placement gate failed"
}

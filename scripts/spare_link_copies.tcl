# ------------------------------------------------------------------------------
# spare_link_copies.tcl  layout copies with a chained spare miswired
# ------------------------------------------------------------------------------

source flow/config.tcl

set fault    [setting FRP_FAULT ""]
set source   [setting FRP_FAULT_SOURCE ""]
set listing  [setting FRP_FAULT_CHAINS ""]
set chain    [setting FRP_FAULT_CHAIN ""]
set position [setting FRP_FAULT_POSITION ""]
set copy     [setting FRP_FAULT_COPY ""]
if {$fault ni {far_input far_output} || $source eq "" || $listing eq "" || $copy eq ""
        || ![string is digit -strict $chain] || ![string is digit -strict $position]} {
    puts "spare link copy: FRP_FAULT (far_input or far_output), FRP_FAULT_SOURCE, FRP_FAULT_CHAINS,\
          FRP_FAULT_CHAIN, FRP_FAULT_POSITION and FRP_FAULT_COPY are needed"
    exit 1
}

# ---- Chain stages ------------------------------------------------------------

set stages [dict create]
set file [open $listing]
while {[gets $file line] >= 0} {
    if {[regexp {^(\d+)\s+(\d+)\s+(\S+)$} $line -> index stage name] && $index == $chain} {
        dict set stages $stage $name
    }
}
close $file
foreach stage [list [expr {$position - 2}] $position [expr {$position + 1}] [expr {$position + 2}]] {
    if {![dict exists $stages $stage]} {
        puts "spare link copy: chain $chain has no stage $stage"
        exit 1
    }
}

# ---- Layout ------------------------------------------------------------------

read_lef $tech_lef
foreach vt $vt_list {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $macro_lef
read_def $source
set block [ord::get_db_block]

# Names in the listing carry no escapes, so the stages are found by a scan.
set wanted [dict create]
foreach offset {-2 0 1 2} {
    dict set wanted [dict get $stages [expr {$position + $offset}]] $offset
}
set flops [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $wanted $name]} {
        dict set flops [dict get $wanted $name] $inst
    }
}
if {[dict size $flops] != 4} {
    puts "spare link copy: found [dict size $flops] of the 4 stages around stage $position in $source"
    exit 1
}
set spare [dict get $flops 0]
if {![string match spare_* [$spare getName]] || ![string match SDF* [[$spare getMaster] getName]]} {
    puts "spare link copy: stage $position is [$spare getName], not a spare SDFH flop"
    exit 1
}

proc move {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old eq $net} {
        puts "spare link copy: [$inst getName]/$pin is on [$net getName] already"
        exit 1
    }
    puts "moved: [$inst getName]/$pin from [$old getName] to [$net getName]"
    $iterm disconnect
    $iterm connect $net
}

# ---- Faults ------------------------------------------------------------------

# far_input: the spare shifts from two stages back, so the stage before it
# drops out of the chain.
# far_output: the spare drives the stage after next, and the next stage
# shifts from the spare's own scan input, beside the spare.
if {$fault eq "far_input"} {
    move $spare SI [[[dict get $flops -2] findITerm QN] getNet]
} else {
    set scan_input [[$spare findITerm SI] getNet]
    set scan_output [[$spare findITerm QN] getNet]
    move [dict get $flops 2] SI $scan_output
    move [dict get $flops 1] SI $scan_input
}

write_def $copy.def

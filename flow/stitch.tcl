source [file join [file dirname [info script]] common.tcl]
open_stage place

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scan_masters [dict values [dict create {*}$scan_twins]]

# scan flops by clock domain, at their placed centres
set domains {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set clocks [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks]
    if {[llength $clocks] != 1} {
        error "stitch: [$inst getName] is clocked by [llength $clocks] clocks"
    }
    set box [$inst getBBox]
    dict lappend domains [get_name [lindex $clocks 0]] \
        [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a synchronizer's first stage takes its data from another domain, a port or a constant,
# also through buffers and inverters; placement's repair can string over a dozen of them on a
# constant net
proc first_stage {inst clock} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} { return 1 }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} { return 1 }
        set master [[$driver getMaster] getName]
        if {[string match "*tie*" $master]} { return 1 }
        if {[$driver findITerm CLK] ne "NULL"} {
            set other [get_property [get_pins -of_objects [get_cells [$driver getName]] -filter "name == CLK"] clocks]
            return [expr {[get_name [lindex $other 0]] ne $clock}]
        }
        set input [$driver findITerm A]
        if {![regexp {_(buf|inv)_} $master] || $input eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    return 0
}

# serpentine through bands of rows, so that each link is short
set band [expr {round(40.0 * $dbu)}]
proc serpentine {flops} {
    set rows {}
    foreach flop $flops {
        dict lappend rows [expr {[lindex $flop 2] / $::band}] $flop
    }
    set order {}
    set forward 1
    foreach row [lsort -integer [dict keys $rows]] {
        set sorted [lsort -integer -index 1 [dict get $rows $row]]
        if {!$forward} {
            set sorted [lreverse $sorted]
        }
        lappend order {*}$sorted
        set forward [expr {!$forward}]
    }
    return $order
}

# clk_core flops into vertical slices of equal count along the strip, clk_cfg flops into one chain
set core_flops [lsort -integer -index 1 [dict get $domains clk_core]]
set count [llength $core_flops]
set chains {}
for {set i 0} {$i < $core_chains} {incr i} {
    set first [expr {$i * $count / $core_chains}]
    set last [expr {($i + 1) * $count / $core_chains - 1}]
    lappend chains [list clk_core [serpentine [lrange $core_flops $first $last]]]
}
lappend chains [list clk_cfg [serpentine [dict get $domains clk_cfg]]]
if {[dict size $domains] != 2} {
    error "stitch: expected the clocks clk_core and clk_cfg, found [dict keys $domains]"
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $::block "[$inst getName]_scan"]
    }
    return [$q getNet]
}

# a net that nothing reads goes, with the buffers and ties that drove only it
proc remove_unread {net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach driver $drivers {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_unread $input
    }
}

set index 0
set lengths {}
foreach chain $chains {
    lassign $chain clock flops
    set flops [lmap flop $flops { lindex $flop 0 }]

    # a chain may not end on a first stage, since its scan output would read it in every mode
    set end [expr {[llength $flops] - 1}]
    while {$end > 0 && [first_stage [lindex $flops $end] $clock]} {
        incr end -1
    }
    set flops [concat [lrange $flops 0 $end-1] [lrange $flops $end+1 end] [list [lindex $flops $end]]]

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set previous [$scan_in getNet]
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }

    # the scan output leaves its constant driver for the chain's last flop
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL"} {
        remove_unread $tied
    }
    lappend lengths [llength $flops]
    puts "stitch: chain $index on $clock, [llength $flops] flops, ends at [[lindex $flops end] getName]"
    incr index
}
set core_lengths [lrange $lengths 0 end-1]
puts [format "stitch: clk_core chains %d to %d flops, spread %.1f%%" [tcl::mathfunc::min {*}$core_lengths] \
    [tcl::mathfunc::max {*}$core_lengths] \
    [expr {100.0 * ([tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]) / [tcl::mathfunc::max {*}$core_lengths]}]]

check_supplies
check_constrained

save_stage stitch

source [file join [file dirname [info script]] backend.tcl]
open_stage detail

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }
proc units {value} { expr {round($value * $::dbu)} }
set_routing_layers -signal $signal_layers

# macro rows, north to south
set core [$block getCoreArea]
set north_row {}
set upper_row {}
set lower_row {}
set south_row {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq $macro_2p} {
        if {[$box yMax] == [$core yMax]} {
            lappend north_row $box
        } else {
            lappend south_row $box
        }
    } elseif {$master eq $macro_1p} {
        if {[$inst getOrient] eq "MX"} {
            lappend upper_row $box
        } else {
            lappend lower_row $box
        }
    }
}
proc by_x {boxes} { lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes }
set north_row [by_x $north_row]
set upper_row [by_x $upper_row]
set lower_row [by_x $lower_row]
set south_row [by_x $south_row]
if {[llength $north_row] != 4 || [llength $upper_row] != 4 || [llength $lower_row] != 4 || [llength $south_row] != 2} {
    error "cts: expected macro rows of 4, 4, 4 and 2, found [llength $north_row], [llength $upper_row],\
        [llength $lower_row] and [llength $south_row]"
}

# band A lies between the north row and the upper banks, band B between the lower banks and the south row
set band_a_bottom [expr {[microns [[lindex $upper_row 0] yMax]] + $halo}]
set band_a_top [expr {[microns [[lindex $north_row 0] yMin]] - $halo}]
set band_b_bottom [expr {[microns [[lindex $south_row 0] yMax]] + $halo}]
set band_b_top [expr {[microns [[lindex $lower_row 0] yMin]] - $halo}]
set band_a_middle [expr {($band_a_bottom + $band_a_top) / 2}]
set band_b_middle [expr {($band_b_bottom + $band_b_top) / 2}]
set strip_middle [expr {([microns [[lindex $upper_row 0] yMin]] + [microns [[lindex $lower_row 0] yMax]]) / 2}]
set west_edge [microns [[lindex $upper_row 0] xMin]]
set east_edge [microns [[lindex $upper_row end] xMax]]
set gaps {}
foreach left [lrange $upper_row 0 end-1] right [lrange $upper_row 1 end] {
    lappend gaps [expr {([microns [$left xMax]] + [microns [$right xMin]]) / 2}]
}
puts [format "cts: band A %.1f to %.1f um, band B %.1f to %.1f um, bank gaps at x = %s um" \
    $band_a_bottom $band_a_top $band_b_bottom $band_b_top [join [lmap x $gaps { format %.1f $x }] ", "]]

# tree cells; the library's fanout limit of 8 holds on clock nets too
set clock_trunk_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_leaf_sinks 8
# leaves gather sinks from 90 um, so that the free-running tree, whose sinks are sparse once the
# quiet registers sit behind gates, needs fewer leaf buffers; from 120 um the balanced tree ended
# 9 ps over the skew target
set clock_leaf_diameter 90

proc trunk_buffer {name x y input} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $::clock_trunk_buffer] $name]
    $inst setLocation [expr {[units $x] - [[$inst getMaster] getWidth] / 2}] [units $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    return $output
}
proc centre {iterm} {
    set box [[$iterm getInst] getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock gates whose registers spread wider than 600 um get a copy for each region, so that a lane's
# coefficient gate does not reach registers 2.3 mm apart. Each copy is a sink of the free-running
# tree, and most gates are open in under 2% of cycles, so the regions are kept large. Each gate
# then stands among its registers, so that it joins the trunk tap nearest to them
set clock_gate_span 600.0
set clock_gate_sinks 256
proc sink_regions {sinks} {
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width <= $::clock_gate_span && $height <= $::clock_gate_span && [llength $sinks] <= $::clock_gate_sinks} {
        return [list $sinks]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [sink_regions [lrange $sorted 0 [expr {$half - 1}]]] [sink_regions [lrange $sorted $half end]]
}
proc place_at_centre {inst sinks} {
    set x 0.0
    set y 0.0
    foreach sink $sinks {
        set x [expr {$x + [lindex $sink 1] / [llength $sinks]}]
        set y [expr {$y + [lindex $sink 2] / [llength $sinks]}]
    }
    $inst setLocation [units $x] [units $y]
    $inst setPlacementStatus PLACED
}
set copies 0
set copied 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set sinks {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [concat [list $iterm] [centre $iterm]]
        }
    }
    if {[llength $sinks] < 2} continue
    # between the bank rows' ends a region never spans both bands: registers of both get a copy in
    # each band, so that no gated tree crosses a bank gap. The open ends need no split
    set sides [dict create]
    foreach sink $sinks {
        lassign $sink iterm x y
        if {$x < $west_edge || $x > $east_edge} {
            dict lappend sides open $sink
        } else {
            dict lappend sides [expr {$y > $strip_middle ? "a" : "b"}] $sink
        }
    }
    set regions {}
    dict for {side members} $sides {
        lappend regions {*}[sink_regions $members]
    }
    place_at_centre $inst [lindex $regions 0]
    if {[llength $regions] == 1} continue
    incr copied
    foreach region [lrange $regions 1 end] {
        set copy [odb::dbInst_create $block [$inst getMaster] clock_gate_copy_$copies]
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block clock_gate_copy_${copies}_net]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach sink $region {
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect $net
        }
        place_at_centre $copy $region
        incr copies
    }
}
puts "cts: $copies copies of $copied clock gates"
detailed_placement
# the copies' enable and scan enable loads are buffered again within the fanout limit
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# clk_core trunk: a root in the sample gap below the pin, one branch at each bank gap's mouth in
# band A that feeds a tap in band A and a tap across the gap in band B, and one branch west
set core_port [$block findBTerm clk_core]
set core_net [$core_port getNet]
set core_sinks [$core_net getITerms]
set pin_box [[lindex [$core_port getBPins] 0] getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set root [trunk_buffer clk_core_root $pin_x [expr {$band_a_top + $halo + 10.0}] $core_net]
set taps {}
set index 0
foreach x $gaps {
    set branch [trunk_buffer clk_core_gap$index $x $band_a_bottom $root]
    dict set taps [trunk_buffer clk_core_tap_a$index $x $band_a_middle $branch] [list $x a]
    dict set taps [trunk_buffer clk_core_tap_b$index $x $band_b_middle $branch] [list $x b]
    incr index
}
set west_x [expr {$west_edge / 2}]
set branch [trunk_buffer clk_core_west $west_x $strip_middle $root]
dict set taps [trunk_buffer clk_core_tap_wa $west_x $band_a_middle $branch] [list $west_x a]
dict set taps [trunk_buffer clk_core_tap_wb $west_x $band_b_middle $branch] [list $west_x b]

# each sink, macros' clock pins included, goes to the nearest tap on its side of the bank rows;
# the west region has its own taps
set loads {}
foreach iterm $core_sinks {
    lassign [centre $iterm] x y
    set side [expr {$y > $strip_middle ? "a" : "b"}]
    set best ""
    dict for {net place} $taps {
        lassign $place tap_x tap_side
        if {$tap_side ne $side || ($x < $west_edge) != ($tap_x < $west_edge)} continue
        if {$best eq "" || abs($x - $tap_x) < $distance} {
            set best $net
            set distance [expr {abs($x - $tap_x)}]
        }
    }
    $iterm disconnect
    $iterm connect $best
    dict incr loads [$best getName]
}
puts "cts: clk_core sinks by tap: $loads"

# a tap without sinks goes again
dict for {net place} $taps {
    if {[dict exists $loads [$net getName]]} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {[llength [$input getITerms]] == 1} {
        set branch [[lindex [$input getITerms] 0] getInst]
        odb::dbInst_destroy $branch
        odb::dbNet_destroy $input
    }
}

# the trunk stays as placed; the builder balances the trees below its taps against it
foreach inst [$block getInsts] {
    if {[string match clk_core_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
detailed_placement

# the installed tree builder spends skew on timing unless its own option bounds it, which the
# tools' make include gives
estimate_parasitics -placement
set cts_options [list -buf_list $clock_buffers -root_buf $clock_trunk_buffer -sink_clustering_size $clock_leaf_sinks \
    -sink_clustering_max_diameter $clock_leaf_diameter]
clock_tree_synthesis {*}$cts_options {*}[tool_options CTS_TOOL_OPTIONS]
set_propagated_clock [all_clocks]
tool_hook clock_tree
detailed_placement
check_placement -verbose

# scan_en reaches the flops through a buffer tree within the fanout limit
set largest 0
set cells 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    set loads [expr {[llength [$net getITerms]] - ([llength [$net getBTerms]] ? 0 : 1)}]
    set largest [expr {max($largest, $loads)}]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || ![regexp {_(buf|inv)_} [$master getName]]} continue
        incr cells
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal]} {
                lappend nets [$output getNet]
            }
        }
    }
}
puts "cts: scan_en tree of $cells buffers and inverters, largest fanout $largest"
if {$largest > $clock_leaf_sinks} {
    error "cts: a scan_en net drives $largest pins"
}

estimate_parasitics -placement
report_clock_skew
report_stage cts
save_stage cts

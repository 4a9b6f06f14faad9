source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
open_clocked_stage groute
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Decap cells go in before detailed routing, since the router then keeps its wires clear of their
# Metal1 (the kit's rule M1.b breaks where they are dropped into a routed block). The target holds
# one cycle's charge at the workload within 5% of the supply by the decap alone; the cells' own
# capacitance comes on top. Capacitance per cell is measured at the typical corner by
# flow/decap_capacitance.py.
set decap_target_pf 6200.0
set decap_capacitance_ff {sg13g2_decap_8 35.47 sg13g2_decap_4 17.92}
set decap_bin 40.0
set decap_reserve 0.15
set decap_clock_clearance 2.0

# supply current by bin: the timer's power of each cell on the global routes, with a bank's
# spread over the bins it covers and one bin round it, so that its current also draws decap to
# the rows beside it; a bin ranks by the power within one bin of it
estimate_parasitics -global_routing
set scene [sta::find_scene slow]
set bin [expr {round($decap_bin * $dbu)}]
set power [dict create]
foreach cell [get_cells *] {
    set watts [lindex [sta::instance_power $cell $scene] 3]
    set box [[sta::sta_to_db_inst $cell] getBBox]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        set columns [list [expr {[$box xMin] / $bin - 1}] [expr {[$box xMax] / $bin + 1}]]
        set rows [list [expr {[$box yMin] / $bin - 1}] [expr {[$box yMax] / $bin + 1}]]
    } else {
        set column [expr {([$box xMin] + [$box xMax]) / 2 / $bin}]
        set row [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
        set columns [list $column $column]
        set rows [list $row $row]
    }
    set share [expr {$watts / (([lindex $columns 1] - [lindex $columns 0] + 1) * ([lindex $rows 1] - [lindex $rows 0] + 1))}]
    for {set i [lindex $columns 0]} {$i <= [lindex $columns 1]} {incr i} {
        for {set j [lindex $rows 0]} {$j <= [lindex $rows 1]} {incr j} {
            if {![dict exists $power "$i $j"]} {
                dict set power "$i $j" 0.0
            }
            dict set power "$i $j" [expr {[dict get $power "$i $j"] + $share}]
        }
    }
}
set ranked {}
dict for {key watts} $power {
    lassign $key i j
    set near 0.0
    foreach di {-1 0 1} {
        foreach dj {-1 0 1} {
            set other "[expr {$i + $di}] [expr {$j + $dj}]"
            if {[dict exists $power $other]} {
                set near [expr {$near + [dict get $power $other]}]
            }
        }
    }
    lappend ranked [list $i $j $near]
}
set ranked [lsort -real -decreasing -index 2 $ranked]

# sites kept from decap: every cell, blockages (the back-to-back gap, the bank gaps' mouths where
# the long routes take their repair buffers), and a clearance round each clock tree cell in its
# row and the rows beside, for the balancing and trimming stages' resized and added buffers
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
set kept [dict create]
proc keep {y x0 x1} {
    dict lappend ::kept $y [list $x0 $x1]
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        keep $y [$box xMin] [$box xMax]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set y [expr {[$box yMin] / $row_height * $row_height}]
    for {} {$y < [$box yMax]} {incr y $row_height} {
        keep $y [$box xMin] [$box xMax]
    }
}
set clearance [expr {round($decap_clock_clearance * $dbu)}]
set tree_cells 0
foreach port {clk_core clk_cfg} {
    read_tree $port
    foreach inst [dict keys $::tree_driver] {
        set box [$inst getBBox]
        foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [$box yMax]] {
            keep $y [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]
        }
        incr tree_cells
    }
}
puts "decap: clearance round $tree_cells clock tree cells"

# free runs of sites in each row, cut at the bins' edges
set runs [dict create]
foreach row $rows {
    set box [$row getBBox]
    set y [$box yMin]
    set x [$box xMin]
    set origin [$box xMin]
    set intervals {}
    if {[dict exists $kept $y]} {
        set intervals [lsort -integer -index 0 [dict get $kept $y]]
    }
    lappend intervals [list [$box xMax] [$box xMax]]
    foreach interval $intervals {
        lassign $interval x0 x1
        set start [expr {$origin + int(ceil(double($x - $origin) / $site_width)) * $site_width}]
        set end [expr {$origin + ((min($x0, [$box xMax]) - $origin) / $site_width) * $site_width}]
        while {$start < $end} {
            set edge [expr {min($end, ($start / $bin + 1) * $bin)}]
            set edge [expr {$origin + (($edge - $origin) / $site_width) * $site_width}]
            if {$edge <= $start} {
                set edge $end
            }
            dict lappend runs "[expr {$start / $bin}] [expr {$y / $bin}]" [list $row $start [expr {($edge - $start) / $site_width}]]
            set start $edge
        }
        set x [expr {max($x, $x1)}]
    }
}

set free_sites 0
dict for {key pieces} $runs {
    foreach piece $pieces {
        incr free_sites [lindex $piece 2]
    }
}
puts [format "decap: %.0f um2 of free sites outside the kept places" [expr {$free_sites * double($site_width) * $row_height / $dbu / $dbu}]]

# the best mix of the two cells that fits in a count of sites
set masters {}
foreach {name capacitance} $decap_capacitance_ff {
    set master [[ord::get_db] findMaster $name]
    lappend masters [list $master [expr {[$master getWidth] / $site_width}] $capacitance]
}
lassign $masters large small
proc best_fill {sites} {
    lassign $::large large large_sites large_ff
    lassign $::small small small_sites small_ff
    set best {0 0 0.0}
    for {set count [expr {$sites / $large_sites}]} {$count >= 0 && $count >= $sites / $large_sites - 3} {incr count -1} {
        set rest [expr {($sites - $count * $large_sites) / $small_sites}]
        set ff [expr {$count * $large_ff + $rest * $small_ff}]
        if {$ff > [lindex $best 2]} {
            set best [list $count $rest $ff]
        }
    }
    return $best
}

# bins in order of current until the target; each run keeps a share of its sites free, split
# between its two ends, so that cells beside it can grow and new cells find room near their nets
set total_ff 0.0
set placed 0
set bins_filled 0
foreach item $ranked {
    if {$total_ff >= $decap_target_pf * 1000.0} break
    lassign $item i j
    if {![dict exists $runs "$i $j"]} continue
    incr bins_filled
    foreach run [dict get $runs "$i $j"] {
        lassign $run row start sites
        set usable [expr {int(floor($sites * (1.0 - $decap_reserve)))}]
        lassign [best_fill $usable] large_count small_count ff
        set used [expr {$large_count * [lindex $large 1] + $small_count * [lindex $small 1]}]
        if {!$used} continue
        set x [expr {$start + (($sites - $used) / 2) * $site_width}]
        set orient [$row getOrient]
        set y [[$row getBBox] yMin]
        foreach {master count} [list [lindex $large 0] $large_count [lindex $small 0] $small_count] {
            for {set n 0} {$n < $count} {incr n} {
                set inst [odb::dbInst_create $block $master decap_$placed]
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                set x [expr {$x + [$master getWidth]}]
                incr placed
            }
        }
        set total_ff [expr {$total_ff + $ff}]
    }
}
global_connect
puts [format "decap: %d cells, %.0f pF in %d of %d bins" $placed [expr {$total_ff / 1000.0}] $bins_filled [llength $ranked]]
if {$total_ff < $decap_target_pf * 1000.0} {
    puts [format "decap: the rows' room holds %.0f pF, short of the target of %.0f pF" [expr {$total_ff / 1000.0}] $decap_target_pf]
}

# decap by fifth of the strip, one a tap pair
set core [$block getCoreArea]
set fifth [expr {([$core xMax] - [$core xMin]) / 5.0}]
set fifth_ff {0 0 0 0 0}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $decap_capacitance_ff $name]} continue
    set index [expr {min(4, int(([[$inst getBBox] xMin] - [$core xMin]) / $fifth))}]
    lset fifth_ff $index [expr {[lindex $fifth_ff $index] + [dict get $decap_capacitance_ff $name]}]
}
puts "decap: pF by fifth, west to east: [lmap ff $fifth_ff {format %.0f [expr {$ff / 1000.0}]}]"

check_placement -verbose
check_supplies
report_stage decap 0
save_stage decap

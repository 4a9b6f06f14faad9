set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set diode sg13g2_antennanp
set decap_search 100.0

# decap capacitance per cell, as the decap stage states it
set channel [open [file join [file dirname [info script]] decap.tcl]]
regexp -line {^set decap_capacitance_ff \{([^\}]*)\}} [read $channel] -> decap_capacitance_ff
close $channel

# fill cells go, decap cells stay: the tool's own filler removal takes both
proc remove_fill {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::fill_cells} {
            odb::dbInst_destroy $inst
        }
    }
}

proc cell_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# rows by index from the bottom: their segments, the cells in them and the decap cells in them,
# leaving out the cells still to be placed
proc read_rows {skip} {
    set block [ord::get_db_block]
    set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set ::segments [dict create]
    set ::cells [dict create]
    set ::decap_cells [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend ::segments [expr {[$box yMin] / $::row_height}] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [dict exists $skip $inst]} continue
        set box [$inst getBBox]
        set decap [dict exists $::decap_capacitance_ff [[$inst getMaster] getName]]
        for {set key [expr {[$box yMin] / $::row_height}]} {$key * $::row_height < [$box yMax]} {incr key} {
            if {$decap} {
                dict lappend ::decap_cells $key [list [$box xMin] [$box xMax] $inst]
            } else {
                dict lappend ::cells $key [list [$box xMin] [$box xMax]]
            }
        }
    }
}

# the start of a run of the width in a row that is nearest x: over free sites alone, or over free
# sites and decap cells; returns {distance start orient} or an empty list
proc nearest_run {key x width reach with_decap} {
    if {![dict exists $::segments $key]} {
        return {}
    }
    set taken {}
    if {[dict exists $::cells $key]} {
        set taken [dict get $::cells $key]
    }
    if {!$with_decap && [dict exists $::decap_cells $key]} {
        set taken [concat $taken [dict get $::decap_cells $key]]
    }
    set taken [lsort -integer -index 0 $taken]
    set best {}
    foreach segment [dict get $::segments $key] {
        lassign $segment start end orient
        set cursor $start
        foreach interval [concat $taken [list [list $end $end]]] {
            lassign $interval x0 x1
            set gap_end [expr {min($x0, $end)}]
            if {$gap_end - $cursor >= $width} {
                set wanted [expr {round($x - $width / 2.0)}]
                set low [expr {$start + int(ceil(double($cursor - $start) / $::site_width)) * $::site_width}]
                set high [expr {$start + (($gap_end - $width - $start) / $::site_width) * $::site_width}]
                if {$low <= $high} {
                    set at [expr {$start + int(round(double($wanted - $start) / $::site_width)) * $::site_width}]
                    set at [expr {max($low, min($high, $at))}]
                    set distance [expr {abs($at + $width / 2.0 - $x)}]
                    if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 0])} {
                        set best [list $distance $at $orient]
                    }
                }
            }
            set cursor [expr {max($cursor, $x1)}]
            if {$cursor >= $end} break
        }
    }
    return $best
}

# Each new cell goes to the nearest run of free sites of its width within its own width of the
# target, in its row or the rows above and below. Where there is none, it goes to the nearest run
# of free sites and decap cells within six rows and the search distance, and those decap cells
# are removed; the rows beside the release's cells are otherwise full. Decap cells are fixed and
# carry no signal wire. Returns the count of cells on free sites, the names of the removed decap
# cells and their capacitance in fF.
proc place_at_targets {targets} {
    set block [ord::get_db_block]
    set search [expr {$::decap_search * [$block getDbUnitsPerMicron]}]
    read_rows $targets
    set on_free_sites 0
    set removed {}
    set capacitance 0.0
    dict for {inst target} $targets {
        lassign $target x y
        set width [[$inst getMaster] getWidth]
        set row [expr {int(floor(double($y) / $::row_height))}]
        set best {}
        foreach with_decap {0 1} rows {1 6} reach [list $width $search] {
            for {set key [expr {$row - $rows}]} {$key <= $row + $rows} {incr key} {
                set run [nearest_run $key $x $width $reach $with_decap]
                if {![llength $run]} continue
                set cost [expr {[lindex $run 0] + abs($key - $row) * $::row_height}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [concat [list $cost $key] [lrange $run 1 end]]
                }
            }
            if {[llength $best]} break
        }
        if {![llength $best]} {
            puts "eco: no room for [$inst getName] within the search distance; detailed placement takes it"
            continue
        }
        lassign $best cost key at orient
        if {!$with_decap} {
            incr on_free_sites
        } else {
            set kept {}
            foreach item [dict get $::decap_cells $key] {
                lassign $item x0 x1 other
                if {$x1 > $at && $x0 < $at + $width} {
                    lappend removed [$other getName]
                    set capacitance [expr {$capacitance + [dict get $::decap_capacitance_ff [[$other getMaster] getName]]}]
                    odb::dbInst_destroy $other
                } else {
                    lappend kept $item
                }
            }
            dict set ::decap_cells $key $kept
        }
        $inst setOrient $orient
        $inst setLocation $at [expr {$key * $::row_height}]
        dict lappend ::cells $key [list $at [expr {$at + $width}]]
    }
    list $on_free_sites $removed $capacitance
}

# only the given cells move; every other cell is held where it stands
proc place_only {cells} {
    set moving [dict create]
    foreach inst $cells {
        dict set moving $inst 1
    }
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving $inst]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

# the nets of the given cells and the named nets lose their wires and are routed again, then
# diodes go where the new routes break the antenna rules; returns the count of nets
proc route_again {cells names stage} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            dict set nets $net 1
        }
    }
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set nets [$iterm getNet] 1
            }
        }
    }
    set count 0
    foreach net [dict keys $nets] {
        if {[$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr count
    }
    puts "$stage: $count nets routed again"
    global_route -end_incremental

    set report $::build/reports/${stage}_drc.rpt
    file delete $report
    detailed_route -output_drc $report -verbose 1
    puts "$stage: [drc_markers $report] violations left after routing"

    set antenna_report $::build/reports/${stage}_antenna.rpt
    set violations [check_antennas -report_file $antenna_report]
    puts "$stage: $violations nets over the antenna rules"
    if {$violations > 0} {
        set before [dict create]
        foreach inst [$block getInsts] {
            dict set before $inst 1
        }
        repair_antennas $::diode -ratio_margin 10
        global_connect
        set diodes {}
        foreach inst [$block getInsts] {
            if {![dict exists $before $inst]} {
                lappend diodes $inst
            }
        }
        place_only $diodes
        detailed_route -output_drc $report -verbose 1
        set violations [check_antennas -report_file $antenna_report]
        puts "$stage: [llength $diodes] diodes, [drc_markers $report] violations left, $violations nets over the antenna rules"
    }
    return $count
}

# fill again, supplies, and the stage's checkpoint with the list of removed cells
proc finish_stage {stage removed} {
    filler_placement $::fill_cells
    global_connect
    check_placement -verbose
    check_supplies
    set channel [open $::build/${stage}_removed.txt w]
    foreach item $removed {
        puts $channel $item
    }
    close $channel
    report_stage $stage 0
    save_stage $stage
}

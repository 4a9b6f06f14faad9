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

# The ECO's new wires keep free tracks beside the clock tree's wires. Routed next to a clock wire,
# a new net adds coupling to it: release 1.2's first layouts added 0.29 pF to the clock nets of
# clk_core, most of it from the patch's nets and the repair's buffers beside the leaves and
# branches, and took the slow corner's skew from 142 to 150 ps with no clock wire changed. Each
# free stretch of a track within the guard depth of a clock wire, on the signal layers, gets a
# blockage of the wire's width for the routing of the changed nets, and the blockages go again
# before fill. One track left 0.21 pF, most of it from two tracks off, hence two above Metal2. A
# stretch stays open where any shape on the layer lies within the spacing and one wire width of
# it, and on Metal2 over the cells whose pins are routed, so that their pins keep their access.
set guard_layers {Metal2 Metal3 Metal4 Metal5}
# tracks held free on each side of a clock wire
set guard_depth {Metal2 1 Metal3 2 Metal4 2 Metal5 2}
set guard_shortest 1.0
# the wire decoder's codes for a patch and for the end of a wire
set guard_rect 8
set guard_end_decode 12

# blocked stretches along each track: dict {layer track index} -> list of {low high}
proc guard_add {layer low_across high_across low_along high_along {kept ""}} {
    lassign [dict get $::guard_geometry $layer] pitch width spacing
    if {$kept ne ""} {
        set spacing [expr {max($spacing, $kept)}]
    }
    set reach [expr {$width / 2 + $spacing}]
    set first [expr {int(ceil(double($low_across - $reach) / $pitch))}]
    set last [expr {int(floor(double($high_across + $reach) / $pitch))}]
    for {set track $first} {$track <= $last} {incr track} {
        set line [expr {$track * $pitch}]
        if {$low_across < $line + $reach && $high_across > $line - $reach} {
            dict lappend ::guard_blocked [list $layer $track] [list [expr {$low_along - $spacing - $width}] \
                [expr {$high_along + $spacing + $width}]]
        }
    }
}

# a rectangle on a layer, across and along its tracks; kept: a wider spacing that its net keeps
proc guard_box {layer x0 y0 x1 y1 {kept ""}} {
    if {![dict exists $::guard_geometry $layer]} return
    if {[dict get $::guard_direction $layer] eq "HORIZONTAL"} {
        guard_add $layer $y0 $y1 $x0 $x1 $kept
    } else {
        guard_add $layer $x0 $x1 $y0 $y1 $kept
    }
}

proc guard_via {via x y {spacings {}}} {
    foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        set kept [expr {[dict exists $spacings $layer] ? [dict get $spacings $layer] : ""}]
        guard_box $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $kept
    }
}

# the spacing of each layer that a net's non-default rule keeps, as a dict (empty without a rule)
proc guard_rule_spacings {net} {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        return {}
    }
    set spacings {}
    foreach layer_rule [$rule getLayerRules] {
        dict set spacings [[$layer_rule getLayer] getName] [$layer_rule getSpacing]
    }
    return $spacings
}

# blockages beside the clock wires; returns them. keep_clear: cells whose pins the router reaches.
proc guard_clock_tracks {keep_clear} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]
    set ::guard_geometry [dict create]
    set ::guard_direction [dict create]
    set ::guard_blocked [dict create]
    foreach name $::guard_layers {
        set layer [$tech findLayer $name]
        set direction [$layer getDirection]
        set pitch [expr {round(($direction eq "HORIZONTAL" ? $::track_pitch_y : $::track_pitch_x) * $dbu)}]
        dict set ::guard_geometry $name [list $pitch [$layer getWidth] [$layer getSpacing]]
        dict set ::guard_direction $name $direction
    }
    # every routed shape, the supplies' shapes, the macros and cells with shapes on the layers
    set itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    set clock_segments {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        # the tree's trunks keep their rule's wider spacing, so they need no blockage, and none may
        # come nearer to them than that spacing
        set spacings [guard_rule_spacings $net]
        set clock [expr {[$net getSigType] eq "CLOCK" && ![llength $spacings]}]
        $itr begin $wire
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    guard_via $via {*}[$shape getViaXY] $spacings
                } else {
                    set layer [[$shape getTechLayer] getName]
                    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    guard_box $layer {*}$box [expr {[dict exists $spacings $layer] ? [dict get $spacings $layer] : ""}]
                    if {$clock && [dict exists $::guard_geometry $layer]} {
                        lappend clock_segments [list $layer {*}$box]
                    }
                }
            }
        }
    }
    odb::delete_dbWirePathItr $itr
    # the patches that the path iterator leaves out: a rectangle about the last point, on the path's layer
    set decoder [odb::new_dbWireDecoder]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set spacings [guard_rule_spacings $net]
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $::guard_end_decode} {
            if {$opcode == $::guard_rect} {
                lassign [$decoder getPoint] x y
                lassign [$decoder getRect] x0 y0 x1 y1
                set layer [[$decoder getLayer] getName]
                guard_box $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] \
                    [expr {[dict exists $spacings $layer] ? [dict get $spacings $layer] : ""}]
            }
        }
    }
    odb::delete_dbWireDecoder $decoder
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    guard_via $via {*}[$box getViaXY]
                } else {
                    guard_box [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
        }
    }
    set shaped [dict create]
    foreach master [[lindex [[ord::get_db] getLibs] 0] getMasters] {
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne "NULL" && [dict exists $::guard_geometry [[$box getTechLayer] getName]]} {
                        dict set shaped $master 1
                    }
                }
            }
        }
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] ne "NULL" && [dict exists $::guard_geometry [[$box getTechLayer] getName]]} {
                dict set shaped $master 1
            }
        }
    }
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$inst isBlock] || [dict exists $shaped [$inst getMaster]]} {
            foreach layer $::guard_layers {
                guard_box $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                guard_box [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    foreach inst $keep_clear {
        set box [$inst getBBox]
        guard_box Metal2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }

    # the stretches beside each clock segment that runs along its layer's tracks, less the blocked ones
    set wanted [dict create]
    foreach segment $clock_segments {
        lassign $segment layer x0 y0 x1 y1
        lassign [dict get $::guard_geometry $layer] pitch width spacing
        if {[dict get $::guard_direction $layer] eq "HORIZONTAL"} {
            lassign [list $y0 $y1 $x0 $x1] low_across high_across low_along high_along
        } else {
            lassign [list $x0 $x1 $y0 $y1] low_across high_across low_along high_along
        }
        if {$high_across - $low_across != $width || ($low_across + $high_across) % (2 * $pitch) != 0} continue
        set track [expr {($low_across + $high_across) / (2 * $pitch)}]
        for {set offset 1} {$offset <= [dict get $::guard_depth $layer]} {incr offset} {
            foreach side {-1 1} {
                dict lappend wanted [list $layer [expr {$track + $side * $offset}]] [list $low_along $high_along]
            }
        }
    }
    set die [$block getDieArea]
    set guards {}
    set length 0
    set shortest [expr {round($::guard_shortest * $dbu)}]
    dict for {key stretches} $wanted {
        lassign $key layer track
        lassign [dict get $::guard_geometry $layer] pitch width spacing
        set blocked {}
        if {[dict exists $::guard_blocked $key]} {
            set blocked [lsort -integer -index 0 [dict get $::guard_blocked $key]]
        }
        set line [expr {$track * $pitch}]
        set low [expr {$line - $width / 2}]
        set high [expr {$line + $width / 2}]
        if {[dict get $::guard_direction $layer] eq "HORIZONTAL"} {
            lassign [list [$die yMin] [$die yMax] [$die xMin] [$die xMax]] die_low die_high die_from die_to
        } else {
            lassign [list [$die xMin] [$die xMax] [$die yMin] [$die yMax]] die_low die_high die_from die_to
        }
        if {$low < $die_low + $spacing || $high > $die_high - $spacing} continue
        lappend blocked [list -1 [expr {$die_from + $spacing}]] [list [expr {$die_to - $spacing}] [expr {$die_to + 1}]]
        set blocked [lsort -integer -index 0 $blocked]
        # a sweep over the wanted stretches in order, the blocked ones in order beside them
        set index 0
        set count [llength $blocked]
        set reach_end -1
        foreach stretch [lsort -integer -index 0 $stretches] {
            lassign $stretch from to
            set from [expr {max($from, $reach_end)}]
            while {$from < $to} {
                # blocked stretches that end before the cursor play no part any more
                while {$index < $count && [lindex $blocked $index 1] <= $from} {
                    incr index
                }
                set piece_end $to
                if {$index < $count} {
                    lassign [lindex $blocked $index] blocked_from blocked_to
                    if {$blocked_from <= $from} {
                        set from $blocked_to
                        continue
                    }
                    set piece_end [expr {min($to, $blocked_from)}]
                }
                if {$piece_end - $from >= $shortest} {
                    if {[dict get $::guard_direction $layer] eq "HORIZONTAL"} {
                        lappend guards [odb::dbObstruction_create $block [$tech findLayer $layer] $from $low $piece_end $high]
                    } else {
                        lappend guards [odb::dbObstruction_create $block [$tech findLayer $layer] $low $from $high $piece_end]
                    }
                    set length [expr {$length + $piece_end - $from}]
                }
                set from $piece_end
            }
            set reach_end [expr {max($reach_end, $to)}]
        }
    }
    unset ::guard_blocked
    puts [format "guard: %d blockages, %.0f um, beside %d clock segments" [llength $guards] \
        [expr {double($length) / $dbu}] [llength $clock_segments]]
    return $guards
}

# the Metal2 blockages over the given cells go, so that their pins keep their access; returns the rest
proc release_guards {guards cells} {
    set margin [expr {[[ord::get_db_block] getDbUnitsPerMicron]}]
    set boxes [lmap inst $cells { $inst getBBox }]
    set kept {}
    foreach guard $guards {
        set box [$guard getBBox]
        set over 0
        if {[[$box getTechLayer] getName] eq "Metal2"} {
            foreach cell $boxes {
                if {[$box xMin] < [$cell xMax] + $margin && [$box xMax] > [$cell xMin] - $margin &&
                    [$box yMin] < [$cell yMax] + $margin && [$box yMax] > [$cell yMin] - $margin} {
                    set over 1
                    break
                }
            }
        }
        if {$over} {
            odb::dbObstruction_destroy $guard
        } else {
            lappend kept $guard
        }
    }
    return $kept
}

# each clock net's wire as its shapes in order, to count the clock nets that the router changed
proc clock_wire_shapes {} {
    set itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    set shapes [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
        set list {}
        $itr begin [$net getWire]
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                lappend list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
        dict set shapes [$net getName] $list
    }
    odb::delete_dbWirePathItr $itr
    return $shapes
}

proc drop_guards {guards} {
    foreach guard $guards {
        odb::dbObstruction_destroy $guard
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
    set keep_clear [dict create]
    foreach net [dict keys $nets] {
        if {[$net isSpecial]} continue
        foreach iterm [$net getITerms] {
            dict set keep_clear [$iterm getInst] 1
        }
    }
    set guards [guard_clock_tracks [dict keys $keep_clear]]
    set clock_before [clock_wire_shapes]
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
        set guards [release_guards $guards $diodes]
        detailed_route -output_drc $report -verbose 1
        set violations [check_antennas -report_file $antenna_report]
        puts "$stage: [llength $diodes] diodes, [drc_markers $report] violations left, $violations nets over the antenna rules"
    }
    drop_guards $guards
    set changed 0
    set trunks 0
    set routed_names [lmap net [dict keys $nets] { $net getName }]
    dict for {name shapes} [clock_wire_shapes] {
        if {$name in $routed_names || ![dict exists $clock_before $name] || [dict get $clock_before $name] eq $shapes} continue
        incr changed
        if {[[[ord::get_db_block] findNet $name] getNonDefaultRule] ne "NULL"} {
            incr trunks
        }
    }
    puts "$stage: the router changed the wires of $changed clock nets beside the routed ones, $trunks of them trunks"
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

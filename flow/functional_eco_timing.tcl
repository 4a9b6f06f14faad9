source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] eco_place.tcl]
# a round reads one checkpoint and writes the next: the patch to retime, then retime to fill
set from $::env(ECO_TIMING_FROM)
set to $::env(ECO_TIMING_TO)
open_clocked_stage $from
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/reports

# Sign-off's extraction of the patched layout, one file for each corner, so that the repair sees
# the slack that sign-off reads. The targets are release 1.1's sign-off slacks to the picosecond
# (setup +0.1487 ns at slow, hold +0.0482 ns at fast); a repair aims a little beyond them.
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set eco_setup_target 0.148
set eco_hold_target 0.048
set eco_setup_margin 0.16
set eco_hold_margin 0.055
report_stage "eco_timing before repair"

# The repair may size the patch's own cells and add buffers, but the start cells keep their size
# and place and the clock tree stays, since the frozen placement and tree are judged against
# release 1.1. The copied cones come from synthesis without their buffers, which the design repair
# adds, also where the patch's new loads pass the fanout limit.
set masters [dict create]
set places [dict create]
set held {}
remove_fill
foreach inst [$block getInsts] {
    dict set masters $inst [[$inst getMaster] getName]
    dict set places $inst [$inst getLocation]
    if {![string match eco_cell_* [$inst getName]]} {
        $inst setDoNotTouch 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
}
global_route -start_incremental
repair_design
# a second round takes up the ends that the first one set apart
foreach round {1 2} {
    if {[worst_slack -max] < $eco_setup_target} {
        repair_timing -setup -setup_margin $eco_setup_margin -sequence size,buffer -skip_placing_again -skip_last_gasp
    }
}
if {[worst_slack -min] < $eco_hold_target} {
    repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves -skip_size_down
}
foreach inst [dict keys $masters] {
    $inst setDoNotTouch 0
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}
set added {}
set resized {}
foreach inst [$block getInsts] {
    if {![dict exists $masters $inst]} {
        lappend added $inst
    } elseif {[dict get $masters $inst] ne [[$inst getMaster] getName]} {
        lappend resized $inst
    }
}
puts "eco_timing: [llength $added] cells added, [llength $resized] resized"
foreach inst $added {
    $inst rename eco_[$inst getName]
}
foreach inst $resized {
    puts "eco_timing: [$inst getName] resized from [dict get $masters $inst] to [[$inst getMaster] getName]"
}
if {![llength $added] && ![llength $resized]} {
    puts "eco_timing: nothing missed, the patched layout passes unchanged"
    global_route -end_incremental
    finish_stage $to {}
    exit
}

set targets [dict create]
foreach inst $added {
    dict set targets $inst [cell_centre $inst]
}
lassign [place_at_targets $targets] free decaps capacitance
puts [format "eco_timing: %d new cells on free sites, %d decap cells removed, %.3f pF" $free [llength $decaps] [expr {$capacitance / 1000.0}]]
place_only [concat $added $resized]
set moved 0
set patch_moved 0
foreach inst [$block getInsts] {
    if {![dict exists $places $inst] || [dict get $places $inst] eq [$inst getLocation]} continue
    if {[string match eco_cell_* [$inst getName]]} {
        incr patch_moved
    } else {
        incr moved
        puts "eco_timing: [$inst getName] moved"
    }
}
puts "eco_timing: $moved start cells and $patch_moved cells of the patch moved"

route_again [concat $added $resized] {} eco_timing_$to
set removed [lmap name $decaps { list decap $name }]
finish_stage $to $removed

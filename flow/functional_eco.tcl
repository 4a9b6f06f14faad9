source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] eco_place.tcl]
open_clocked_stage start
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/reports

# the edit list's commands; every net that gains or loses a pin is routed again
set added {}
set targets [dict create]
set touched [dict create]
set removed {}
proc eco_find {kind name} {
    set object [$::block find$kind $name]
    if {$object eq "NULL"} {
        error "eco: no [string tolower $kind] $name"
    }
    return $object
}
proc eco_cell {name master x y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco: cell $name of $master not created"
    }
    set cell [$inst getMaster]
    $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend ::added $inst
    dict set ::targets $inst [list $x $y]
}
proc eco_net {name} {
    odb::dbNet_create $::block $name
    dict set ::touched $name 1
}
proc eco_connect {inst pin net} {
    set iterm [[eco_find Inst $inst] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: no pin $inst/$pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set ::touched [$old getName] 1
    }
    $iterm connect [eco_find Net $net]
    dict set ::touched $net 1
}
proc eco_remove {inst} {
    set inst [eco_find Inst $inst]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set ::touched [[$iterm getNet] getName] 1
        }
    }
    lappend ::removed "gate [$inst getName]"
    odb::dbInst_destroy $inst
}
proc eco_remove_net {net} {
    dict unset ::touched $net
    odb::dbNet_destroy [eco_find Net $net]
}

remove_fill
global_route -start_incremental
source $::env(ECO_EDITS)
global_connect
puts "eco: [llength $added] cells added, [llength $removed] gates removed"

lassign [place_at_targets $targets] free decaps capacitance
puts [format "eco: %d new cells on free sites, %d decap cells removed, %.3f pF" $free [llength $decaps] [expr {$capacitance / 1000.0}]]
foreach name $decaps {
    lappend removed "decap $name"
}

place_only $added
set farthest 0.0
foreach inst $added {
    lassign [cell_centre $inst] x y
    lassign [dict get $targets $inst] target_x target_y
    set farthest [expr {max($farthest, hypot($x - $target_x, $y - $target_y) / $dbu)}]
}
puts [format "eco: new cells placed up to %.1f um from their targets" $farthest]

route_again $added [dict keys $touched] patch
finish_stage patch $removed

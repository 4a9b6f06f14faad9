source [file join [file dirname [info script]] common.tcl]
open_stage floorplan

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set twins [dict create {*}$scan_twins]

# each flop becomes its scan twin under the same name; the twin has two pins more,
# so the instance is made anew rather than swapped
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} continue
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $twins $master]] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan_replace: $swapped flops swapped for their scan twins"

save_stage scan_replace

source [file join [file dirname [info script]] common.tcl]
open_stage scan_replace

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# supplies; each macro's array supply is on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# straps from the static drop budget of 19 mV a rail at the peak workload (100 mA a rail, 20 mA a tap).
# a tap feeds a fifth of the strip, L = 988 um wide and H = 1236 um high. Along the tap's TopMetal2
# strap, 10 mA each way is drawn off evenly over L/2: 10 mA * 0.0145 ohm/sq / w * L/4 = 6 mV at w = 6 um.
# a TopMetal1 strap carries its column's share 20 mA * p / L, half each way over H/2:
# (p / w) * 20 mA / (2 L) * 0.021 ohm/sq * H/4 = 6 mV at p / w = 91. Both rails share each pitch.
# cell rails, and the straps over the whole strip, macros included
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_width -pitch $topmetal2_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 straps over each macro cross its upright Metal4 supply pins, both the periphery's VDD!
# near the pin edge and VDDARRAY! beyond it, and end at the macro's outline
define_pdn_grid -name macros -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width 2.0 -pitch 30.0 -offset 8.0
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# supply pins: five taps a rail on the TopMetal2 strap nearest the strip's centre line
set core [$block getCoreArea]
set width [expr {double([$core dx]) / $dbu}]
set centre [expr {double([$core yMin] + [$core yMax]) / 2 / $dbu}]
set taps {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set nearest {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
            set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
            if {$nearest eq "" || abs($y - $centre) < abs([lindex $nearest 0] - $centre)} {
                set nearest [list $y [expr {double([$box dy]) / $dbu}]]
            }
        }
    }
    lassign $nearest y strap
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    # pin shapes on the manufacturing grid
    set grid [[ord::get_db_tech] getManufacturingGrid]
    for {set i 0} {$i < 5} {incr i} {
        set x [expr {($i + 0.5) * $width / 5}]
        set pin [odb::dbBPin_create $bterm]
        set half [expr {$grid * round($strap * $dbu / 2 / $grid)}]
        set cx [expr {$grid * round($x * $dbu / $grid)}]
        set cy [expr {$grid * round($y * $dbu / $grid)}]
        set x [expr {double($cx) / $dbu}]
        set y [expr {double($cy) / $dbu}]
        odb::dbBox_create $pin [[ord::get_db_tech] findLayer TopMetal2] \
            [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
        $pin setPlacementStatus FIRM
        lappend taps [format "%s TopMetal2 %.3f %.3f" $net_name $x $y]
    }
}
set channel [open $build/taps.txt w]
puts $channel [join $taps \n]
close $channel
puts "pdn: taps\n[join $taps \n]"

check_supplies
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -floorplanning
}

save_stage pdn

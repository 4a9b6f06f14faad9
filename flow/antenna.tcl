source [file join [file dirname [info script]] backend.tcl]
open_clocked_stage droute

set diode sg13g2_antennanp
file mkdir $build/reports
set before [check_antennas -report_file $build/reports/antenna_droute.rpt]
puts "antenna: $before nets over the antenna rules after detailed routing"

# diodes where the router's own cure left a net over the rules, then the touched nets routed again
if {$before > 0} {
    repair_antennas $diode -ratio_margin 10
    global_connect
    detailed_placement
    detailed_route -output_drc $build/reports/antenna_drc.rpt -verbose 1
}
set after [check_antennas -report_file $build/reports/antenna.rpt]
puts "antenna: $after nets over the antenna rules, [count_masters $diode] diodes"

# the database is written before extraction, which drops the router's patches
save_stage antenna
extract_routed $build/parasitics/antenna.spef 0
report_stage antenna

source [file join [file dirname [info script]] common.tcl]
open_stage stitch

set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# buffer trees for the scan enable, resets and ties, within the fanout limit of 8
repair_design
detailed_placement
check_placement -verbose
check_supplies

report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
save_stage detail

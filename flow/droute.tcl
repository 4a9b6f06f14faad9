source [file join [file dirname [info script]] backend.tcl]
open_clocked_stage decap

# the router runs on the global routes of the previous stage, with the session's threads
file mkdir $build/reports
set report $build/reports/droute_drc.rpt
file delete $report
detailed_route -output_drc $report -verbose 1
puts "droute: [drc_markers $report] violations left"

# the database is written before extraction, which drops the router's patches
save_stage droute
extract_routed $build/parasitics/droute.spef 0
report_stage droute

source [file join [file dirname [info script]] backend.tcl]
open_clocked_stage repair
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# the route is kept with overflow, so that the congestion report and the bank gaps can be judged
file mkdir $build/reports
set congestion $build/reports/congestion.rpt
global_route -allow_congestion -congestion_report_file $congestion

# overflow markers from the congestion report, all of them and those in the bank gaps
proc markers {file} {
    set boxes {}
    if {![file exists $file]} {
        return $boxes
    }
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {\(\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [list $x0 $y0 $x1 $y1]
        }
    }
    close $channel
    return $boxes
}

# bank gaps, from the bottom of the lower bank row to the top of the upper one
set gaps {}
set banks [lsort -index 0 -real [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_1p || [$inst getOrient] ne "MX"} continue
    set box [$inst getBBox]
    list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}]]
set bank_bottom [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_1p} continue
    expr {double([[$inst getBBox] yMin]) / $dbu}
}]]
foreach left [lrange $banks 0 end-1] right [lrange $banks 1 end] {
    lappend gaps [list [lindex $left 1] [lindex $right 0] $bank_bottom [lindex $left 3]]
}

set all [markers $congestion]
set in_gaps 0
foreach box $all {
    lassign $box x0 y0 x1 y1
    foreach gap $gaps {
        lassign $gap gx0 gx1 gy0 gy1
        if {$x0 < $gx1 && $x1 > $gx0 && $y0 < $gy1 && $y1 > $gy0} {
            incr in_gaps
            break
        }
    }
}
puts "groute: [llength $all] congested gcells, $in_gaps of them in the bank gaps"

# timing on the global routes, repaired where the routes made it worse
estimate_parasitics -global_routing
report_stage "groute before repair"
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $routed_setup_margin {*}[tool_options SETUP_REPAIR_TOOL_OPTIONS]
repair_timing -hold
buffer_inputs
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement -verbose
report_stage groute

save_stage groute

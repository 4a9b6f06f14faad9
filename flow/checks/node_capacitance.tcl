# total wire and pin capacitance of the signal nets at one corner, for the supply droop estimate:
# CHECK_DEF, CHECK_SPEF, CHECK_CORNER, CHECK_LIBS, CHECK_SDC, CHECK_OUT
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# clock nets apart, since they switch every cycle and hold no charge for the rest
set clock_nets [dict create]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        dict set clock_nets [$net getName] 1
    }
}
set scene [sta::cmd_scene]
set wire(clock) 0.0
set pin(clock) 0.0
set wire(data) 0.0
set pin(data) 0.0
set count(clock) 0
set count(data) 0
foreach net [get_nets *] {
    if {[$net is_power] || [$net is_ground]} continue
    set kind [expr {[dict exists $clock_nets [get_full_name $net]] ? "clock" : "data"}]
    set wire($kind) [expr {$wire($kind) + [$net wire_capacitance $scene max]}]
    set pin($kind) [expr {$pin($kind) + [$net pin_capacitance $scene max]}]
    incr count($kind)
}
if {!$count(data)} {
    error "node capacitance: no signal nets read"
}
set out [open $::env(CHECK_OUT) w]
puts $out "kind\tnets\twire_pF\tpin_pF"
foreach kind {clock data} {
    puts $out [format "%s\t%d\t%.1f\t%.1f" $kind $count($kind) [expr {$wire($kind) * 1e12}] [expr {$pin($kind) * 1e12}]]
}
close $out
puts "node capacitance: [exec cat $::env(CHECK_OUT)]"

set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(THREADS)

# the first library sets the units, so the macros' views come last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# cells that no netlist of the block may hold: latches, tri-states, the ungated
# clock gate, the set-reset flop, scan flops (the flow swaps them in), hold
# delay cells (repair adds them), and cells with no logic
set_dont_use $::env(SYNTH_DONT_USE)

# registers pair one to one with the source, so the sign-off rtl check can follow them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

foreach dir $::env(SYNTH_INCLUDE) {
    read_rtl -include $dir
}
# trial sizes set the lane count from the make command
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach parameter $::env(SYNTH_PARAMETERS) {
        lappend parameters -parameter $parameter
    }
}
read_rtl -top $::env(SYNTH_TOP) -unit_per_file {*}$parameters {*}$::env(SYNTH_FILES)

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# clock gates that the source instantiates stay, also those that are always open
set gates [get_cells -hierarchical -filter "ref_name == $::env(CLOCK_GATE_CELL)"]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out/stages
report_results
report_cell_usage > $out/cells.rpt
report_checks -path_count 10 > $out/timing.rpt
write_netlist $out/$::env(SYNTH_TOP).v

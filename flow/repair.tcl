source [file join [file dirname [info script]] backend.tcl]
open_stage cts

# read again with the tree built, so that port budgets count from the registers' mean arrival
set ::clock_tree_built 1
read_constraints $flow_sdc
tool_hook constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# a buffer at each port, where the placement left it none
buffer_ports
buffer_inputs

# slew and load after the tree, then setup, then the cells of paths with more than 0.5 ns of setup
# slack sized down for power (0.18 mW at the workload, run 51), then hold, at both corners
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup {*}[tool_options SETUP_REPAIR_TOOL_OPTIONS]
repair_timing -recover_power 100 -setup_margin 0.5
repair_timing -hold
buffer_inputs
detailed_placement
check_placement -verbose
check_supplies

report_design_area
report_stage repair
save_stage repair

create_clock -name clk_core -period 7.518 [get_ports clk_core]
create_clock -name clk_cfg -period 25.0 [get_ports clk_cfg]

source [file join [file dirname [info script]] interfaces.sdc]

# test controls, free in layout so that shift and bypass paths are repaired with the functional ones
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max [expr {0.4 * $core_period}] $test_controls
set_input_delay {*}$core_clock -min 0.0 $test_controls
# test_mode never changes within a mode, and sign-off holds it constant in each, so no path
# starts at it; the reset and scan paths through its multiplexers stay timed
set_false_path -from [get_ports test_mode]

# with test_mode free the reset pins reach every register through the scan bypass: shift period bound
set_max_delay -ignore_clock_latency 40.0 -from [get_ports {rst_core_n rst_cfg_n}]

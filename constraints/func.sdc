create_clock -name clk_core -period 7.518 [get_ports clk_core]
create_clock -name clk_cfg -period 25.0 [get_ports clk_cfg]

# functional mode, scan off; bist enables stay free so their own paths are timed
set_case_analysis 0 [get_ports scan_en]
# functional mode, reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] interfaces.sdc]

create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_cfg -period 40.0 [get_ports clk_cfg]

# scan shift, chains enabled
set_case_analysis 1 [get_ports scan_en]
# scan shift, resets straight from the pins
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] interfaces.sdc]

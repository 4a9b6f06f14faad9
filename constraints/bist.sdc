create_clock -name clk_core -period 7.518 [get_ports clk_core]
create_clock -name clk_cfg -period 25.0 [get_ports clk_cfg]

# bist mode, scan off
set_case_analysis 0 [get_ports scan_en]
# bist mode, reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]
set bist_enables [get_pins -of_objects [get_cells -hierarchical *u_collar.selected*] -filter "direction == output"]
# every collar selected, so each macro's bist port is timed as in a march
set_case_analysis 1 $bist_enables

source [file join [file dirname [info script]] interfaces.sdc]

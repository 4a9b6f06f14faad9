# bad input for the clock tree check: a clock path slew limit that no tree meets, and the cell
# that drives one register's clock made five times slower, which breaks the skew target
set_max_transition -clock_path 0.02 [get_clocks clk_core]
set late [lindex [get_pins -hierarchical * -filter "is_register_clock == 1"] 0]
set driver [get_pins -of_objects [get_nets -of_objects $late] -filter "direction == output"]
set_timing_derate -late -cell_delay 5.0 [get_cells -of_objects $driver]

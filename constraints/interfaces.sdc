source /opt/signoff/sdc.tcl

set core_period [get_property [get_clocks clk_core] period]

# clocks
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_max_fanout 8 [current_design]

# board side of every port
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# samples in, north edge
set sample_inputs [get_ports {smp_valid smp_data[*] smp_tag[*]}]
set sample_outputs [get_ports smp_ready]
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 3.0 $sample_inputs
set_input_delay {*}$core_clock -min 0.0 $sample_inputs
set_output_delay {*}$core_clock -max 3.0 $sample_outputs
set_output_delay {*}$core_clock -min 0.0 $sample_outputs

# soft symbols out, south edge
set symbol_inputs [get_ports sym_ready]
set symbol_outputs [get_ports {sym_valid sym_data[*] sym_tag[*]}]
set_input_delay {*}$core_clock -max 3.4 $symbol_inputs
set_input_delay {*}$core_clock -min 0.0 $symbol_inputs
set_output_delay {*}$core_clock -max 3.4 $symbol_outputs
set_output_delay {*}$core_clock -min 0.0 $symbol_outputs

# register port, west edge
set register_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set cfg_clock [at_mean_arrival clk_cfg]
set_input_delay {*}$cfg_clock -max 12.5 $register_inputs
set_input_delay {*}$cfg_clock -min 0.0 $register_inputs
set_output_delay {*}$cfg_clock -max 12.5 $register_outputs
set_output_delay {*}$cfg_clock -min 0.0 $register_outputs

# scan ports, west edge: chains 0 to 6 shift on clk_core, chain 7 on clk_cfg
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max [expr {0.4 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max [expr {0.4 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set cfg_period [get_property [get_clocks clk_cfg] period]
set_input_delay {*}$cfg_clock -max [expr {0.4 * $cfg_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_clock -max [expr {0.4 * $cfg_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_clock -min 0.0 [get_ports {scan_out[7]}]

# clock domain crossings
# request level into irc_sync and held request fields qualified by it: bound to one clk_core period
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# acknowledge level, core reset and qualified read data into clk_cfg: the same bound
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# asynchronous clocks have no hold relation, the other way
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# asynchronous resets
set resets [get_ports {rst_core_n rst_cfg_n}]
# resets assert asynchronously and release through irc_reset_sync: bound only
set_max_delay -ignore_clock_latency $core_period -from $resets
# no clock launches the reset pins, so no hold relation
set_false_path -hold -from $resets

# BRAGA-IRC partition limits, from the BRAGA-IRC requirements
kind = "block"
kit = "ihp-sg13g2"

# about 31,000 instances planned; ceiling at twice that
cells = 62000

# 2% per rail at 1.25 times the peak workload's power; static drop scales with current,
# so at the workload's own power the same limit is 2% / 1.25 = 1.6%
[limits]
ir_drop_pct = 1.6

# signals on Metal1 to Metal5, grid on Metal5, TopMetal1 and TopMetal2
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# clk_core 133 MHz, clk_cfg 40 MHz, scan shift 25 MHz; setup uncertainty 225 ps, hold 50 ps
[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_cfg"
modes = ["func", "bist"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# samples in, north edge
[[timing.port]]
name = "smp_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

# soft symbols out, south edge
[[timing.port]]
name = "sym_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 20

# register port, west edge
[[timing.port]]
name = "cfg_*"
modes = ["func", "bist"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]
driver = "sg13g2_buf_2"
load_ff = 20

# one tile per 96 cycles sustained, both sectors loaded (the workload run)
[[goal]]
figure = "bench_tile_interval_cycles"
max = 96

# last input sample to last soft symbol of a tile, without contention
[[goal]]
figure = "bench_max_latency_cycles"
max = 400

# outline frozen with the RTL: 4832.16 x 1209.60 um, 4:1, at 52% utilization of cells and macros
[[goal]]
figure = "die_area_um2"
max = 5845000

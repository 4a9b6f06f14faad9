include = ["signoff/braga_irc.limits.toml", "signoff/braga_irc_eco_frozen.toml"]
design = "eco/design.json"

# the ECO's build folder; each repair round's input is judged with -D build=build/eco/signoff_STAGE
[vars]
build = "build/eco/flow"
power_corner = "fast_1p32V_m40C"

# the patched RTL's synthesis, against which the ECO's netlist is proved
[files]
synth = "build/eco/synth/braga_irc.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports, west edge: chains 0 to 6 shift on clk_core, chain 7 on clk_cfg
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_2"
load_ff = 20

# clocks, resets and test_mode in every mode, and the functional ports in scan shift
[[timing.port]]
name = "*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the kit's own Liberty: the flow platform's copy limits A_DOUT to 6.4e-14 pF, a unit slip for 64 fF
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[allow]]
what = "unread_input"
names = ["cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register has a field above bit 23, so the top byte of a write is dropped at the port"

# test_mode passes the raw reset pins in shift, so the reset synchronizers are bypassed there
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_cfg_n"]
reason = "in scan shift test_mode routes each reset pin straight to its domain's registers"

[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["rst_core_n", "rst_cfg_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_cfg_reset.stage1", "u_cfg_reset.stage2"]
reason = "each reset asserts asynchronously and is released through its domain's irc_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2"]
reason = "the register port sees the synchronized core reset through a two-flop irc_sync on clk_cfg"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_level"]
reason = "request level from clk_cfg into clk_core through irc_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_level"]
reason = "acknowledge level from clk_core into clk_cfg through irc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_we", "u_regs.hold_addr", "u_regs.hold_wdata"]
reason = "request fields load only at a request start and stay until the acknowledge; clk_core takes them after the synchronized request level rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_hold"]
reason = "read data is held in clk_core until the request level falls; clk_cfg takes it at the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains after synthesis"

# the frozen table is generated from the ECO's edits and kept in signoff/; the build's fresh copy must match it
[[rebuilt]]
committed = "signoff/braga_irc_eco_frozen.toml"
built = "build/eco/flow/frozen.toml"

# the ECO's own targets: no cell of release 1.1's layout moved, about 1% of the block's cells
# added, the touched nets few, and the first slot's reliabilities within 1 dB of the measured SINR
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "nets_rerouted"
max = 2000

[[goal]]
figure = "bench_first_slot_error_db"
max = 1.0

# five taps a rail on TopMetal2, from the grid's build/flow/taps.txt
[power]
workload = "test=workload"
corner = "$power_corner"
sources.VDD = [["TopMetal2", 483.215, 575], ["TopMetal2", 1449.65, 575], ["TopMetal2", 2416.08, 575], ["TopMetal2", 3382.51, 575], ["TopMetal2", 4348.945, 575]]
sources.VSS = [["TopMetal2", 483.215, 625], ["TopMetal2", 1449.65, 625], ["TopMetal2", 2416.08, 625], ["TopMetal2", 3382.51, 625], ["TopMetal2", 4348.945, 625]]

# the kit's main rules; the extra rules run on one core for hours on a die of this size, and a
# release leaves them out as well
[decks]
extra_rules = false

# The collars compare nothing, so BIST passes a faulty macro. The runs of design.json see the
# ports alone and cannot plant a macro fault, so the probe bench's bistfault run must catch it.
[[fault]]
name = "bist_compare_off"
patch = "tests/cases/bist_compare/never_flags.patch"
command = "tclsh tb/probe_bench.tcl -threads 4 -out build/probe_fault bistfault"
says = "BIST_STATUS 00000003, expected 00000011"

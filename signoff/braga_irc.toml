include = "signoff/braga_irc.limits.toml"
design = "design.json"

# the flow's build folder; another layout is judged with -D build=FOLDER
[vars]
build = "build/flow"
power_corner = "fast_1p32V_m40C"

[files]
synth = "$build/synth/braga_irc.v"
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

# five taps a rail on TopMetal2, from the grid's build/flow/taps.txt; the power is the workload's
# steady state, from about 25 us after the first slot's 420 tiles have left (near 325 us) to about
# 27 us before the last input beat (near 827 us), so that the register writes at the start, with
# an idle datapath, and the drain at the end are left out
[power]
workload = "test=workload"
corner = "$power_corner"
from_ns = 350000
to_ns = 800000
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

# release 1.3's goals: 85% of release 1.2's power in the same window on its own layout (run 25,
# 77.347 mW), the workload's tile interval of release 1.2, and no longer a measured run; with the
# window the workload figure is the window's length, and the run's own length (830,126 ns for
# release 1.2) stands in the power check's note
[[goal]]
figure = "power_mw"
max = 65.74

[[goal]]
figure = "bench_tile_interval_cycles"
max = 80

[[goal]]
figure = "workload_ns"
max = 450000

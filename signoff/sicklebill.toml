include = "signoff/sicklebill.limits.toml"
design = "design.json"

[vars]
top_build = "build/sicklebill"
tile_build = "build/sb_tile"
# views_placed for the early check in CI, which routes no tile
tile_views = "views"
# the routed database before its ECO, whose parasitics the ECO reads
top_layout = "6_final"

[files]
synth = "$top_build/results/asap7/sicklebill/base/1_2_yosys.v"
def = "$top_build/results/asap7/sicklebill/base/$top_layout.def"
gds = "$top_build/results/asap7/sicklebill/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sicklebill.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sicklebill.shift.sdc"]

# The hardened tile, by the views that the tile flow writes (one session per corner).
[[macro]]
name = "sb_tile"
lef = "$tile_build/$tile_views/sb_tile.lef"
gds = "$tile_build/$tile_views/sb_tile.gds"
lib = { slow = "$tile_build/$tile_views/sb_tile_slow.lib", typical = "$tile_build/$tile_views/sb_tile_typical.lib", fast = "$tile_build/$tile_views/sb_tile_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the spine's scan flops are swapped in and stitched in layout between the last tile of each chain and scan_out, which the RTL drives from that tile directly"

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register block takes every transfer without wait states and answers OKAY (Sicklebill-PRT interface, AHB-Lite slave)"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hsize[0]", "ahb_hsize[1]", "ahb_hsize[2]",
  "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]",
  "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]",
  "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]",
  "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
  "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every access is a word access at ahb_haddr[11:2], a transfer is taken on ahb_htrans[1], and CTRL, the one writable register, has three bits (Sicklebill-PRT interface, AHB-Lite slave and registers)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where each scan chain passes between the core (clk) and fabric (hclk) flops"

# PORTS
# Budgets that the specification's limits leave open: hresetn has the AHB-Lite budget, the clocks and resets the
# same driver as every port, and in scan shift every port at least the streams' budget. In functional mode scan_en
# holds every scan input unread, and the scan ports' budgets only keep the shift paths timed in layout: scan_out
# leaves a base strip flop and has the streams' budget, and scan_in, which drives a tile pin up to row 2 and meets
# the tile's early clock there, keeps 100 ps for the driver.
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through u_core_reset.u_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchroniser, and the tester drives rst_n on clk"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_tile0.scan_in", "u_tile4.scan_in"]
modes = ["func"]
reason = "scan_in has no setup requirement in functional mode, because scan_en low deselects it at the first flop of every tile chain (the tile's netlist is proved equal to RTL that never reads scan_in)"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.*", "hresetn"]
to = ["u_counters.u_sync_enable.*", "u_counters.u_sync_flush.*", "u_counters.u_sync_snapshot.*", "u_counters.u_sync_fabric_reset.*"]
reason = "control enable as a level, flush and snapshot requests as toggles, and the fabric reset, into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.*", "u_tile_status.*", "u_counters.*"]
to = ["u_regs.u_sync_core_in_reset.*", "u_regs.u_sync_core_ready.*", "u_regs.u_sync_empty.*", "u_regs.u_sync_ack.*",
  "u_regs.u_sync_core_fabric_reset.*"]
reason = "core reset status, readiness, the empty status, the snapshot acknowledge toggle and the core's view of the fabric reset, into hclk"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot_*"]
gated_by = ["u_regs.u_sync_ack.*"]
reason = "the snapshot words are held while the acknowledge toggle crosses, and hclk copies them after it"

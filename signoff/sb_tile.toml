include = "signoff/sb_tile.limits.toml"
design = "designs/sb_tile.json"

[vars]
tile_build = "build/sb_tile"

[files]
synth = "$tile_build/synth/sb_tile.v"
def = "$tile_build/orfs/results/asap7/sb_tile/route/6_final.def"
gds = "$tile_build/orfs/results/asap7/sb_tile/route/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sb_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sb_tile.shift.sdc"]

# Port budgets from the bus plan, Tile port budgets, as revised from flat timing: inputs as arrival at the pin,
# outputs as the outside delay 888 - 30 - 300 ps (shift mode: 10,000 - 30 - 300 ps).
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "bc_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.558]

[[timing.port]]
name = "rt_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.558]

[[timing.port]]
name = "rf_*"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "fl_pop*"
modes = ["func"]
output_ns = [0.0, 0.558]

[[timing.port]]
name = "tile_ready"
modes = ["func"]
output_ns = [0.0, 0.558]

[[timing.port]]
name = "flush_done"
modes = ["func"]
output_ns = [0.0, 0.558]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.558]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 9.67]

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
ports = ["scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched in layout; scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock gate's branch to another; they only feed scan inputs"

# Post engine partition, C0 stepping: the functional ECO on the routed B0 database
include = "signoff/post_engine.limits.toml"
design = "designs/post_engine_c0.json"

# The C0 files can be taken from another build folder with -D build=PATH.
[vars]
build = "build"

[files]
synth = "$build/c0/post_engine/synth/post_engine.v"
def = "$build/post_engine/c0/final.def"
gds = "$build/post_engine/c0/final.gds"

[frozen]
start = "$build/post_engine/b0/final.def"
keep = ["clock_tree", "pins", "pin_order", "outline"]
reason = "C0 is a functional ECO on the routed B0 post engine: only the reset values of its credit counters change, and its pins, outline and clock tree stay as the top was built around them"

# C0 adds, removes or resizes at most 5% of B0's 14,303 standard cells, the fix
# included. The count is taken from the components of the routed B0 final.def, without fill,
# tap cells and the two SRAM macros.
[[goal]]
figure = "eco_cells_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized) / 14303"
max = 5.0

# The B0 constraints carry over: 10 ps of hold uncertainty and the 100 ps transition limit.
[[mode]]
name = "func"
sdc = ["sdc/post_engine.func.b0.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["sdc/post_engine.scan_shift.b0.sdc"]

# post ports run straight to the top's north pins: the top's 610 ps plus wire and skew
[[timing.port]]
name = "post*"
modes = ["func"]
input_ns = [0.0, 0.77]
output_ns = [0.0, 0.77]

[[timing.port]]
name = "post*"
modes = ["scan_shift"]
input_ns = [0.0, 2.16]
output_ns = [0.0, 2.16]

# partition crossings, as derived in "Constraints and budgets"
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.009, 0.896]
output_ns = [-0.009, 0.856]

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.009, 2.676]
output_ns = [-0.009, 2.676]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeregfile_128x64"
model = ["build/c0/src/rtl/macros/fakeregfile_128x64.sv"]

# The bench runs the whole unit, so the banks' macros need their models here too.
[[macro]]
name = "fakeram_256x128"
model = ["build/c0/src/rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["build/c0/src/rtl/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/c0/src/rtl/macros/fakeregfile_64x64.sv"]

[[allow]]
what = "unread_input"
names = ["cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]"]
reason = "QCFG bits [30:18] are reserved and writes to them are dropped"

[[allow]]
what = "unread_input"
names = ["post0_entry[127]", "post1_entry[127]", "post2_entry[127]", "post3_entry[127]"]
reason = "bit 127 of a posted entry is replaced by the queue's phase bit"

[[allow]]
what = "constant_output"
names = ["cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]"]
reason = "QCFG bits [30:18] are reserved and read as zero"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

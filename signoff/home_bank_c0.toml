# Home bank partition, C0 stepping: the functional ECO on the routed B0 database
include = "signoff/home_bank.limits.toml"
design = "designs/home_bank_c0.json"

# The C0 files can be taken from another build folder with -D build=PATH.
[vars]
build = "build"

[files]
synth = "$build/c0/home_bank/synth/home_bank.v"
def = "$build/home_bank/c0/final.def"
gds = "$build/home_bank/c0/final.gds"

[frozen]
start = "$build/home_bank/b0/final.def"
keep = ["clock_tree", "pins", "pin_order", "outline"]
except = ["u_stale_lines.*", "b2_recovery*", "b2_snoop_line*", "stale_clear_*"]
reason = "C0 is a functional ECO on the routed B0 bank: its pins and outline stay as the top was built around them, and so does the clock tree, except the leaves that feed the new registers of the fix and the clock gates of its stale flags"

# C0 adds, removes or resizes at most 5% of B0's 21,428 standard cells, the fix and its scan
# included. The count is taken from the components of the routed B0 final.def, without fill,
# tap cells and the nine SRAM macros, and must be taken again whenever B0 is rebuilt.
[[goal]]
figure = "eco_cells_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized) / 21428"
max = 5.0

# The B0 constraints carry over: 10 ps of hold uncertainty and the 100 ps transition limit.
[[mode]]
name = "func"
sdc = ["sdc/home_bank.func.b0.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["sdc/home_bank.scan_shift.b0.sdc"]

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
name = "fakeram_256x128"
model = ["build/c0/src/rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/c0/src/rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["build/c0/src/rtl/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/c0/src/rtl/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

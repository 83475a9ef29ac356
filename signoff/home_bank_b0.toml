# Home bank partition, B0 stepping: the ECO's layout on the routed A0 database
include = "signoff/home_bank.limits.toml"
design = "designs/home_bank.json"

# The B0 files can be taken from another build folder with -D build=PATH.
[vars]
build = "build"

[files]
synth = "$build/home_bank/synth/home_bank.v"
def = "$build/home_bank/b0/final.def"
gds = "$build/home_bank/b0/final.gds"

[frozen]
start = "$build/home_bank/pnr/final.def"
keep = ["logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "B0 is an ECO on the routed A0 bank: it may only size cells and add buffers, and the clock tree, pins and outline that the top was built around stay as they are"

# B0 adds or resizes at most 5% of A0's 21,288 standard cells (the routed A0 final.def, fill and
# taps left out)
[[goal]]
figure = "eco_cells_pct"
value = "100.0 * (cells_added + cells_resized) / 21288"
max = 5.0

# The B0 constraints add the 10 ps hold uncertainty and the 100 ps transition limit.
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
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

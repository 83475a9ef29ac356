include = "signoff/home_bank.limits.toml"
design = "designs/home_bank.json"

[files]
synth = "build/home_bank/synth/home_bank.v"
def = "build/home_bank/pnr/final.def"
gds = "build/home_bank/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/home_bank.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["sdc/home_bank.scan_shift.sdc"]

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

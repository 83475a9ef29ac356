include = "signoff/post_engine.limits.toml"
design = "designs/post_engine.json"

[files]
synth = "build/post_engine/synth/post_engine.v"
def = "build/post_engine/pnr/final.def"
gds = "build/post_engine/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/post_engine.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["sdc/post_engine.scan_shift.sdc"]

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
input_ns = [0.0, 0.926]
output_ns = [0.0, 0.876]

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 2.726]
output_ns = [0.0, 2.726]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
